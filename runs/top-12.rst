top-12: an ECO round on the routed top-11
=========================================

Build folder ``build/top_c``, made by ``make top-eco TOP_ECO_FROM=build/top_b
TOP_BUILD=build/top_c`` from top-11's final database and SPEF (RTL of
dd8c62d, flow of commit b91bf7c), then ``make -o top-route top-gds
TOP_BUILD=build/top_c``. The ECO read the routed tile's views
(``build/tile``, tile-09), not the clock-tree views that top-11 was built on.

What top-11's sign-off asked for
--------------------------------

- One TIELO cell drove every tied input of the tiles across the die. The
  tiles' ``tin_start`` and the ring ends' ``tin_data`` pins saw 5.6 ns of
  slew, 235 pins in all at SS. Repair had left the tie nets alone.
- Setup missed by 82.6 ps from ``u_sums.stage2_first_q`` (free-running,
  clocked at 763 ps) into the accumulator behind its clock gate (587 ps).
- Hold missed by 39.4 ps at FF once the routed tile's views were read
  (21.2 ps on the clock-tree views), all on scan-in paths.
- The route had 5,948 markers after two iterations.

The ECO
-------

``flow/top/eco.tcl`` reads the extracted SPEF of top-11 for both corners,
makes its edits and reads the SPEF again, so that a net whose pins changed
keeps its extracted wire and a new net reads as bare pins. Global-route
estimates were tried first and dropped: they read hold at FF as -4.2 ps
where the extraction read -39.4 ps. A first try, which placed delay buffers
at clock gates by a search loop with the SPEF read once, lost the
parasitics of every clock net that it touched and then read hold at SS as
-54.9 ps against -19.9 ps. Its search also showed that the accumulator's
gate could take only three buffers (-82.6 to -13.0 ps) before the paths
out of the accumulator fell to 18 ps, which led to the early launch. The edits, in order::

    tie cells                109 TIELO, 1 TIEHI, one at each tied pin
    early launch             u_sums.stage2_first_q clocked from net10381,
                             ahead of clkbuf_leaf_19_clk_regs
    gate delay               one BUFx4 ahead of u_sums.g_result[1].u_gate
    hold repair              1,060 buffers on 877 endpoints, 10 ps margin

=================================  ==========  ==========  ==========
figure (ps), top-11's SPEF          before      clock edits hold repair
=================================  ==========  ==========  ==========
setup WNS, SS                       -82.6       -57.2       -57.2
hold WNS, SS                        -19.9       -19.9       +14.1
hold WNS, FF                        -39.4       -39.4       +10.0
=================================  ==========  ==========  ==========

The early launch cleared the accumulator. What is left at SS is
``u_sums.torque_sum_q`` (nine endpoints, worst -57.2 ps), which top-11
already missed behind the accumulator: the path leaves ring 5's tile at
844 ps and runs 795 ps through a 23-level chain of MAJ, OA and AO cells of
the torque sum before its register, which its clock gate ``u_gate_stage1``
clocks at 617 ps. Its launching register sits inside the tile and the
paths out of the torque registers have only 17 ps to spare, so neither an
early launch nor a later capture serves. The sum needs a faster adder from
synthesis (the closing notes of sign-off name ABC's delay mapping) or a
pipeline stage, which the frozen RTL does not allow now.

Routing after the ECO
---------------------

The ECO took 2,204 nets off the route. Two ways to route them failed
first. The router's step session, whose incremental pass ran after a
repair pass because a first incremental pass crashes there
(``initDR_mergeBoundaryPin``), checked every region in 58 min on twelve
threads but routed none of the open nets: only the router's first
iteration takes nets without wires from their guides. A repair pass of
that session was then at 40% after 23 min. The route that stands
(``flow/top/eco_route.tcl``) is the router's own first iteration on the
existing wires, which routes the open nets and checks every region, and
stops there (``TOP_ECO_DRT_END_ITER = 0``): 58.4 min on twelve threads at
up to 30.9 GB. It left 8,888 markers, against 5,948 before the ECO::

    Viol/Layer      M1   M2   V2   M3    V3   M4   V4   M5  V5  M6  V6  M7
    CutSpcTbl        0    0    0    0   281    0  189    0  31   0  20   0
    EOL              0  209    0  205     0  118    0   28   0   3   0   3
    Metal Spacing  421  827    0 1748     0  194    0   49   0   8   0   3
    Recheck          0   42    0   29     0   37    0   17   0   0   0   0
    Short            0  540   31  831     5  275   11  177   0  18   0   3
    eolKeepOut       0 1095    0  623     0  649    0  147   0  12   0   9

The 421 M1 spacing markers are new: hold buffers squeezed into the spine
beside their loads.

Final stage
-----------

The final stage's extraction (``6_final``, 2.8 min) gave:

=============================  ===========  ===========
figure                         top-11       top-12
=============================  ===========  ===========
cells                          51,450       52,619
cell area (um2)                7,337        7,419
SLVT                           3.7%         3.6%
setup WNS / TNS, SS (ps)       -82.6 /      -54.0 /
                               -1,603.7     -474.8
hold WNS, SS (ps)              -19.9        +14.9
hold WNS / TNS, FF (ps)        -20.0 /      -14.7 /
                               -774.1       -111.5
route markers                  5,948        8,888
=============================  ===========  ===========

top-11's hold figures are on the tile's clock-tree views, top-12's on the
routed tile's. The ECO's estimate had hold at FF at +10.0 ps; the new
wires, routed in the crowded spine, took 25 ps of it back.

Where the markers lie
---------------------

Every one of top-11's 5,948 markers lies in the spine, between x = 120 and
280 um; the tile columns have none. Counted in 40 um squares, the worst
are 1,197 between the two SRAM blocks (x 200 to 240, y 200 to 240), 679
and 564 in the channels between the SRAM blocks and the tile columns.
Each SRAM block is four 64x256 macros side by side and takes about 70 um
of the 120 um spine, which leaves channels of about 25 um on either side
for the bank logic, the sequencer, the sums, the hold buffers and all the
north-south wiring to twelve tiles. More router passes will not clear
this. The next floorplan needs a wider spine, or the SRAMs along its edge
with the logic in one piece between them.
Sign-off
--------

``signoff run signoff/fse_top.toml --record -j 14`` on the ECO'd top
(commit 6a66777's flow, the crossings and the func-mode scan exception of
a1c90a7), every check in both modes. Verdict lines as they came::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  macros       11 of 11 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  crossings    8 of 8 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 283 s
    OPEN  electrical   7 of 13 items passed, 284 s
    OPEN  slack        33 of 36 items passed, 291 s
    PASS  corners      11 of 11 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  constrained  19 of 19 items passed, 718 s
    OPEN  clocks       12 of 16 items passed, 722 s
    PASS  exceptions   3 of 3 items passed, 745 s
    PASS  sdc          21 of 21 items passed, 747 s
    PASS  power        4 of 4 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1150 s
    OPEN  lvs          6 of 7 items passed, 1644 s
    PASS  rtl          6 of 6 items passed, 1669 s

(N/A: rebuilt, frozen and antenna.) OPEN marks a check whose misses all
stand in ``signoff/pending``. The misses:

- setup, func, SS: -54.0 ps, ``g_ring[5].u_tile/tout_data[128]`` into
  ``u_sums.torque_sum_q[54]``, 23 endpoints, 474.8 ps in all. TT and FF
  meet setup; the scan inputs no longer show in func.
- hold, FF, func and shift: -14.7 ps, ``g_bank[1].u_bank.mesh_wdata_q[12]``
  into ``g_bank[1].u_bank.read_first_q/SI``, 12 endpoints, 111.5 ps.
- slew: 127 pins at SS, worst ``hrdata[3]`` at 586 ps. The tie nets'
  5.6 ns of top-11 are gone.
- clocks: the port registers spread 70.3 ps at SS (limit 50), clock slew
  103 ps at TT on the sequencer's word-gate branch (limit 60).
- lvs: 755 shorts, from the route's markers.

Power at TT on the workload test is 84.7 mW, with the tiles (2.8 mW each)
and the SRAMs at their stated figures. Static IR drop, fed at the 90 bump
points, is 1.13% on VDD and 0.80% on VSS. The mutants' one survivor is the
control mutant that top-11's CI run also left (``u_sums.round_start``
stuck at 1 in the shift gate's enable).

The run's last verdict lines::

    OPEN  routing      4 of 39 items passed, 2430 s
    OPEN  drc          3 of 19 items passed, 4315 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fse_top (not signed off): 22 passed; open: routing, drc,
    lvs, slack, clocks, electrical, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

Routing fails 35 of its 39 items on the router's markers, all in the
spine: end-of-line keep-out on M2 to M4 (1,095, 623 and 643), cut spacing
on V3 to V6 (281, 187, 31, 20), cut shorts on V2 to V4 (29, 5, 4) and the
rest. DRC ran the kit's deck on 344 of the die's 1,720 windows and fails
16 rules, M4.S.2 (224), M4.AUX.3 (156) and M4.S.1 (140) the most, around
(210, 200) um between the SRAM blocks. Levels fails because the tile's own
run says FAIL. The top's figures are now in ``runs/signoff.csv``.

Flat timing across the hierarchy (``scripts/flat_timing.sh`` on this
run's netlists and parasitics) gave::

    flat_timing: slow max -75.4
    flat_timing: fast min -14.7

Hold is sign-off's. Setup is a path that the tile's model passes:
``u_regs.cfg_wdata[4]``, launched at 737.5 ps, runs over the
configuration broadcast to ring 4's tile, reaches its pin with 299 ps of
slew, and passes nine of the tile's input hold buffers (310 ps) into
``u_config.table_wdata[4]``, clocked at 583.7 ps. The model's arcs were
written with a BUFx4 driving the pin, and the slow edge costs the first
hold buffer 83 ps. The flat top-11 run's scan-input paths no longer show,
being unconstrained for setup in func.

The top's scan shift (``scripts/scan_shift.sh --level top`` on top-12's
netlist, in Verilator) passed on all twelve chains: 5,922 to 5,928 flops
on chains 0 to 7 through the tiles, 2,059 to 2,062 on chains 8 to 10 and
106 on chain 11.
