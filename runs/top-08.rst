top-08: the top's clock tree
============================

This is the first clock-tree run of the top, on the placement of top-07
and with the tile views written from the tile flow's clock-tree database.
The routed tile's own views did not exist yet. The stage is
``flow/top/cts.tcl``: the tree is built and timed with M5 wire parasitics,
the SRAM clock pins are taken off ``clk`` for the tree and tapped from it
afterwards, the SDC is read again once the tree exists, so that the port
budgets count from the mean register arrival, and setup and hold are then
repaired at both corners.

Tree
----

The tree builder keeps the tiles and the 187 clock gates of ``clk`` on one
macro tree and balances it against the 228 registers clocked directly.
It reads each tile's clock-tree path arcs (258 ps at the slow corner,
170 ps at the fast one, the mean of minimum and maximum), so it holds the
registers back to meet the tiles' internal registers: 211 delay buffers,
and a mean register arrival of 675 ps at the slow corner and 416 ps at the
fast one. Those figures are large, but the tree's common part is large
too, so the skew that timing sees is far smaller.

SRAM taps
---------

Left on the tree, the SRAMs would be clocked with the tiles, far ahead of
their banks. Each SRAM now has its own buffer beside its clock pin, fed
from the ungated ``clk`` tree net within 80 um whose arrival puts the pin
nearest 50 ps ahead of the mean of its bank's registers. The wire delay is
estimated, then measured and corrected for four rounds, and each tap keeps
its best net. A first version without a reach limit, which also tapped the
tiles by hand, hung up to 300 um of wire on the tree nets and moved the
top's registers 200 ps later, so the tiles stayed with the tree builder.

=================================  ==========  ==========
clk arrival against the reference  slow (ps)   fast (ps)
=================================  ==========  ==========
SRAMs against their bank, target   -50         \-
SRAMs, seven of eight              -46 to -72  -30 to -41
``g_bank[0]`` even SRAM            -145        -84
tile registers against the top's   -37 to -71  -22 to +10
=================================  ==========  ==========

No net with a fitting arrival lies within 80 um of the even SRAM of bank 0,
which is clocked 95 ps earlier than planned. The tiles' registers sit 37
to 71 ps ahead of the top's at the slow corner, so paths from the top
into the tiles lose that much setup margin, and paths out of the tiles
gain it.

Timing
------

Before repair, with the port budgets taken from the mean arrival, 195
endpoints missed setup. Two groups dominate, and neither is the tree's
doing:

* ``cur_valid`` reaches the enable of ``u_sequencer.u_gate_word.u_icg``
  through 380 ps of logic after its 450 ps input budget, and the clock gate
  is clocked 220 ps before the registers behind it. The miss was -170 ps.
  An input that enables a clock gate combinationally needs a register in
  the RTL.
* ``scan_in[0..3]`` reach the tiles of ring 0 in the north row, 400 um
  from their pins, with the 450 ps input budget at the functional clock of
  the flow SDC, and the tiles are clocked early (-128 to -150 ps).

Repair resized 751 cells and added 188 buffers for setup, then 3,705
hold buffers, which met hold at both corners with the 5 ps margin. Hold
had missed on 1,969 endpoints (-158 ps), nearly all scan shift paths
between registers on differently delayed branches, such as
``u_regs.g_winding[33].entry_q[0]/SI``. Setup is still short on four
groups::

    scan_in[3]          -> g_ring[0].u_tile/scan_in[3]             -137.2 ps
    cur_valid           -> u_sequencer.u_gate_word.u_icg/ENA        -96.9 ps
    weight_q            -> u_gap_interpolator.stator_inner_a[22]    -69.3 ps
    ...                 -> u_sums.g_phase[0].term[48]               -56.7 ps

The scan input path needs the chain entry moved to the row nearest the
pins (top-02) or a shift-only budget in the flow SDC. The other three are
RTL: the clock-gate enable from an input port, and the two units of
top-07.

=================================  ==========  ==========
figure                             top-07      top-08
=================================  ==========  ==========
stage                              placement   clock tree
cells                              43,924      49,497
cell area (um2)                    6,507       7,163
SLVT                               2.3%        3.6%
setup WNS, slow                    -101.5 ps   -137.2 ps
setup TNS, slow                    -598.6 ps   -1,653 ps
setup WNS, fast                    \-          +86.8 ps
hold WNS, fast                     -21.3 ps    +4.7 ps
hold WNS, slow                     \-          +5.1 ps
hold buffers                       \-          3,705
=================================  ==========  ==========

The stage took 16.9 min on six threads, of which the SRAM taps took about
3 min and hold repair about 4 min. Timing here uses placement parasitics
and the tile's clock-tree views. The routed tile's latency will differ, and
the tree must be built again on the tile's own views before routing.
