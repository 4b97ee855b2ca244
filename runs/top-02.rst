top-02: the twelve-ring top placed
==================================

This is the first run on the committed top RTL, built with twelve rings.
The tile flow had no abstract yet, so one was written from its placed
database (130.14 x 65.07 um, pins on the east edge on M4, supplies on M5)
and timing views at the slow, typical and fast corners. Those views have an
ideal clock inside the tile, so the boundary paths carry no tile clock
latency, and they are kept out of the repository.

Synthesis
---------

The top's own logic is 32,574 cells, 102% of the planned 32,000, with
6,081 flops, 184 clock gates and 1,809 buffers, and 6.6% SLVT. The flops lie
in the banks (4,425), the sums (707), the registers (358), the sequencer
(224), the AHB-Lite port (192), the gap interpolator (171) and the compute
reset synchronizer (2).

Floorplan
---------

The die follows from the tile outline: two columns of six tiles with five
5 um channels and a 5 um margin give 425.79 um of height, and two tiles and
the 120 um spine give 390.42 um of width. The banks sit beside rows 4-5 and
rows 1-2, and the floorplan check passes all 25 items.

Placement
---------

Placement left three groups of setup misses, all short of the period by
less than 23 ps::

    u_ahb_port.req_addr[9]   -> u_ahb_port.response_rdata_q[14]   -22.6 ps
    scan_in[0]               -> g_ring[0].u_tile/scan_in[0]       -22.5 ps
    u_ahb_port.req_addr[12]  -> g_bank[0].u_bank.pad_q[39]         -7.0 ps

The first is a register read. The captured address leaves the AHB-Lite
port in the south-west corner, selects among the registers and the mesh
word across the spine, and the read data come back to the port, all in one
cycle: 630 ps of buffered wire and five levels of logic. The third is the
mesh window's field merge, decoded from the same address register into the
north bank. Both are RTL depth: a register at the far end (the read data at
their source, the field select in each bank) takes one more cycle on an
access that already waits for the crossing, and removes them.

The second is a scan path, timed at the functional clock in the flow. The
rotor chains enter at ring 0 in the north row, 400 um from their pins::

     1   78.4   35.7   31.6  487.5 ^ input125/Y (BUFx16f_ASAP7_75t_SL)
                1279.0  424.0  911.5 ^ g_ring[0].u_tile/scan_in[0] (fse_tile)

The 78 fF wire was left unbuffered with a 1.28 ns slew, because the tile's
timing model sets no transition limit on its pins. The SDC now sets the
kit's 320 ps on the whole design, so repair buffers such wires. The chain
order itself puts the stator chains' last tile, ring 11, in the north row
too, so once the tile views carry the tile's clock latency the stator
scan_out paths will be the late ones. Entering both columns at the north
row would leave the long wire on the input side in both.

Hold misses are at the SRAM pins (-14.5 ps at the fast corner against the
SRAM's 50 ps hold), which the early SRAM clock taps of the clock-tree stage
are meant to cover.

===============================  ==========  ==========
figure                           top-01      top-02
===============================  ==========  ==========
rings                            16          12
tile outline (um)                118.8x59.4  130.1x65.1
die (um)                         367.7x520.6 390.4x425.8
own cells after synthesis        42,745      32,574
flops                            7,116       6,081
cells after placement            46,748      42,190
cell area after placement (um2)  6,766       6,178
SLVT after placement             11.0%       1.2%
setup WNS at placement           -885 ps     -22.6 ps
setup TNS at placement           -4,721 ns   -109 ps
hold WNS at placement (FF)       -5.7 ps     -14.5 ps
===============================  ==========  ==========

The early signoff run on this database passes lock, placement, sdc,
constrained and exceptions (SIGNOFF PARTIAL), with the tile views above.
Run times on four threads: synthesis 2.2 min, floorplan 0.3 min, power grid
2.4 min, placement 5.8 min. Not run: clock tree, routing, IR drop, and any
timing with the tile's own clock tree.
