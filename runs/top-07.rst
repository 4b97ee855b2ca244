top-07: the interpolator and sums rework at placement
=====================================================

This run places commit 2b2ccfe, which keeps the gap weight in the
interpolator and adds the sums' rotor and stator parts a stage ahead of
the accumulators, both meant to close the two sub-picosecond misses of
top-06. Everything else is as in top-06: the tile views written from the
tile flow's clock-tree database, the power grid of top-04 and an ideal
top clock. The flow now runs on six threads.

Synthesis gave 33,557 cells, 105% of the planned 32,000, with 6,345 flops
and 190 clock gates. Placement repair left both units far short of the
period instead of closing them::

    u_gap_interpolator.weight_q[3] -> u_gap_interpolator.stator_inner_a[22]   -101.5 ps
    u_gap_interpolator.weight_q    -> u_gap_interpolator.rotor_outer_a[23]     -65.8 ps
    u_sums ...                     -> u_sums.g_phase[0].term[48]               -26.4 ps

The interpolator path now starts at the local weight register, as intended,
but the product and the sum behind it are longer than before: 34 cells
after the flop, six of them fan-out buffers on the weight bits, and
1,034 ps of data arrival at the slow corner against the 823 ps that
synthesis estimated. The weight register drives every bit of both products, so its
fan-out tree is now on the critical path, where the sequencer's register
used to carry it a cycle earlier. The sums' new term register takes the
side sum and the phase select in one cycle and misses by 26 ps. Neither
is a placement problem. Both need the RTL again: a second weight register
for each side (or one per product half), and the phase select moved after
the term register.

=================================  ==========  ==========
figure                             top-06      top-07
=================================  ==========  ==========
RTL                                6a62707     2b2ccfe
own cells after synthesis          33,097      33,557
flops after synthesis              6,285       6,345
cells after placement              43,228      43,924
cell area after placement (um2)    6,407       6,507
SLVT after placement               1.0%        2.3%
setup WNS at placement             -0.8 ps     -101.5 ps
setup TNS at placement             -1.4 ps     -598.6 ps
failing endpoints                  2           15
hold WNS at placement (FF)         -21.0 ps    -21.3 ps
=================================  ==========  ==========

Run times on six threads: synthesis 1.6 min, floorplan 0.3 min, power
grid 4.4 min, placement 10.7 min, 17 min in all, on a shared machine. The
floorplan check and the early signoff run were not run on this database.
