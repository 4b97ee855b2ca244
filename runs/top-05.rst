top-05: registered register reads and mesh commands
====================================================

After top-03 the RTL registers the read data of ``fse_regs`` and the decoded
mesh command one cycle before use, which were the two misses of top-03. The
flow ran again on that RTL, a working copy not yet committed at the
time, with the power grid of top-04 and the same tile views written from
the tile flow's placed database (ideal clock inside the tile).

Synthesis gave 32,912 cells, 103% of the planned 32,000, with 6,281 flops
and 190 clock gates; the new registers account for the 200 more flops. Both
paths of top-03 now meet timing. The worst setup path left is the phase
accumulator of the sums, 0.3 ps short::

    Startpoint: u_sums.stage2_first_q$_SDFF_PN0_
    Endpoint: u_sums.psi_sum_q[42]$_DFF_P_
    29 cells after the flop: 7 buffers, then 22 gates (AO21, MAJ, AO32, XOR)
                                  -0.3   slack (VIOLATED)

``stage2_first_q`` selects zero or the old sum for all three 58-bit
accumulators (174 loads, hence the buffers), and each accumulator then adds
three operands (``previous + rotor_part + stator_part``) in one cycle. It
has no long wire in it, so it rests on the RTL: adding the rotor and
stator parts a stage earlier, so that the accumulator adds two operands, or
a copy of the first-beat flag for each phase, gives it back its margin.

The remaining hold misses are the SRAM inputs at the fast corner (-10.1 ps
on ``g_bank[2].u_bank.ram_we_q`` to the SRAM's 50 ps hold), which the early
SRAM clock taps of the clock-tree stage are meant to cover.

=================================  ==========  ==========
figure                             top-03      top-05
=================================  ==========  ==========
own cells after synthesis          32,574      32,912
flops after synthesis              6,081       6,281
cells after placement              42,371      42,985
cell area after placement (um2)    6,254       6,365
SLVT after placement               1.1%        1.3%
setup WNS at placement             -27.2 ps    -0.3 ps
setup TNS at placement             -95.5 ps    -0.3 ps
hold WNS at placement (FF)         -14.5 ps    -10.1 ps
=================================  ==========  ==========

The floorplan check passes all 25 items and the early signoff run passes
(lock, placement, sdc, constrained, exceptions). Run times on four threads:
synthesis 1.6 min, floorplan 0.3 min, power grid 3.6 min, placement
5.9 min, 11.5 min in all. Not run: clock tree, routing, IR drop in
signoff, and any timing with the tile's own clock tree.
