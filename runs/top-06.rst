top-06: the committed RTL against the tile's clock tree
=======================================================

This run takes the committed RTL with the registered reads and mesh
commands, and tile views written from the tile flow's clock-tree database
instead of its placed one. Those views carry the tile's own clock tree: at
the slow corner its registers see 220 to 296 ps of latency and its outputs
leave 391 ps after its clock pin, at the fast corner 142 to 197 ps and
222 ps. The top itself has no tree yet, so its clocks are ideal, and the
timer then takes the tile's latency out of the tile's arcs, as if both
trees were balanced. The views are still not the tile flow's own, which
will come from its routed database.

Synthesis gave 33,097 cells and 6,285 flops. Setup is within a picosecond
of the period, on two paths without long wires::

    u_sequencer.word_q[54]  -> u_gap_interpolator.stator_inner_a[21]   -0.8 ps
    u_sums.rotor_hit_q[0]   -> u_sums.psi_sum_q[40]                    -0.6 ps

The first is the stator half of the gap interpolator: the latched angle's
weight bits leave the sequencer's current-word register and enter
``stator_base * 512 + stator_diff * weight + 256``, a 25 by 10 bit product
summed with the base in one cycle, 24 cells after the flop. The second is
the phase accumulator of the sums again (top-05). Each would take back its
margin with a register: the weight kept in the interpolator, or the rotor
and stator parts added a stage ahead of the accumulator.

Hold is now short at the tile outputs into the bank write registers::

    g_ring[1].u_tile/tout_data[47] -> g_bank[0].u_bank.write_q[111]/D   -21.0 ps  (fast)

With ideal clocks the timer removes the tile's largest latency from its
clock-to-output, while its output registers sit early in its tree, so this
figure is pessimistic by part of the tile's 55 ps of skew. The boundary is
meant to be settled by the tile's minimum output budget of 40 ps and the
top's tree balanced against the tile's latency (review finding R12), which
only the clock-tree stage can show.

=================================  ==========  ==========
figure                             top-05      top-06
=================================  ==========  ==========
tile views from                    placement   clock tree
own cells after synthesis          32,912      33,097
cells after placement              42,985      43,228
cell area after placement (um2)    6,365       6,407
SLVT after placement               1.3%        1.0%
setup WNS at placement             -0.3 ps     -0.8 ps
setup TNS at placement             -0.3 ps     -1.4 ps
hold WNS at placement (FF)         -10.1 ps    -21.0 ps
=================================  ==========  ==========

The floorplan check passes all 25 items and the early signoff run passes
(lock, placement, sdc, constrained, exceptions). Run times on four threads:
synthesis 2.0 min, floorplan 0.4 min, power grid 3.7 min, placement
6.3 min, 12.5 min in all. Not run: the top's clock tree, routing, and
signoff's IR drop.
