top-13: the 170 um spine, routed to four markers
================================================

Build folder ``build/top``, RTL of commit 3090cdc, flow of commits 3561224
and f180aa3. Placement, clock tree and global routing ran on six threads
against the tile's clock-tree views (``build/tile/cts_views``, tile-10),
detailed routing on twelve threads against the routed tile's views. The
run's databases were lost with the machine after its final stage, before
its final timing was read or its sign-off run; top-14 repeats it.

What changed from top-12
------------------------

- A 170 um spine, so that the channels beside the SRAM blocks are 50 um
  wide, where top-12 left all of its 8,888 route markers; placement
  density 0.50.
- Global-route capacity reductions of 0.50, 0.40 and 0.30 on M2 to M4.
- ABC's delay mapping for synthesis, for the torque sum's adder chain.
- A tie cell for each tied pin, placed before the scan stitch.
- BUFx12f buffers on the AHB-Lite outputs, and electrical repair with a
  20% margin on slew and capacitance.
- M2 to M5 closed west of the spine, so that the AHB-Lite wires cross the
  rotor tiles on M6.
- Delay buffers at the clock pins of gates whose registers lie more than
  25 ps ahead of the mean, and a hold margin of 10 ps.

Figures
-------

=====================  ==========  ==========  ==========
figure                 place       clock tree  global rt.
=====================  ==========  ==========  ==========
cells                  47,837      54,318      55,233
setup WNS, SS          +0.1 ps     -67.6 ps    -21.6 ps
setup TNS, SS          0           -252.1 ps   -63.7 ps
hold WNS, SS / FF      -14.7 ps    +10.0/+9.8  +10.3/+9.9
cell area              7,014.8     7,725.9     7,804.2 um2
=====================  ==========  ==========  ==========

Synthesis gave 36,565 cells, 13.5% of them SLVT. Global routing ended
without overflow. Eight of the 187 clock gates got delay buffers.

Worst paths
-----------

After the clock tree, ``cur_valid`` into ``u_sequencer.word_q[57]``
(-67.6 ps): the port lies on the bottom edge at (166.7, 0), and the
sequencer's registers span y = 78 to 263 um, so the input is buffered
along a zig-zag. The budget's reference register is clocked at 702 ps in
the clock-tree stage's M5 wire model, and the capture register at 590.7 ps.

After global routing, ``u_regs.read_tile_q[1]`` into
``u_regs.resp_rdata[5]`` (-21.6 ps), through the twelve-way AND-OR select
of the tiles' read data: its launch register is clocked at 760 ps, with
70 ps of clock slew, and its capture register at 620 ps. The AHB-Lite
output ``hrdata[10]`` had 337 ps of slew, over the 320 ps limit.

Clock balance, read from the global-route parasitics: the mean clock
arrival of all registers is 680.4 ps at SS; the 271 port registers lie
between 646.8 and 736.5 ps (mean 693.1). The registers behind the four
result gates come late (724 to 736 ps), those behind the step gate and the
AHB-Lite capture gate early (647.6 ps). The tiles' registers are clocked
48 to 116 ps ahead of the top's registers at SS, by the clock-tree report.

Detailed routing
----------------

Two starts were killed by the machine's memory limit: detailed routing of
the top peaks at about 38 GB, and the tile's detailed routing (about
11 GB) ran beside it. The third start ran alone on twelve threads and took
33.6 min::

    iteration   0       1      2      3   4   5 ... 29
    markers     15,478  2,033  1,494  37  4   4     4

The four markers that stayed are M4 metal spacing at the first read-data
pin (``rd_out[0]``) of the odd SRAMs in the west and east columns of both
SRAM blocks, at x = 186.95 and 253.43 um, y = 141.84 and 344.88 um. That
pin is 48 nm above the SRAM's bottom edge, at the corner of its
obstruction. Top-12 had 8,888 markers, all in its 25 um channels; the wider
spine took those away.
