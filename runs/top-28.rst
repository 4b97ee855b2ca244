Top-28: the routed sessions' reference register, laid out from an empty folder
===============================================================================

Top-27 missed sign-off's hold check by 4.6 ps at FF on two endpoints from
``scan_in[9]``. The flow's routed sessions had read the SDC, which picks
the port budgets' reference register, before the SPEF, so their budgets
hung on a register chosen on zero wires (design review F21). Commit
71bd0ac reads the SPEF first in every routed session that times the top,
reads it again after the SDC, and stops a session whose reference lies
more than 2 ps further from the mean than the nearest register. Commit
736d6f6's delay buffer for an early port register behind no clock gate
is laid out from an empty folder here for the first time. The RTL, the
floorplan and the tile are those of top-27.

``make signoff`` started from an empty build folder on commit 3bcd2b8 at
11:02 UTC: the tile on eight threads (run tile-19), the top's stages on
six and its routes on twelve, with nothing large beside the top's routes.
A first start on a9f3426 at 10:56 was stopped after six minutes, in the
tile's floorplan, and the folder emptied again, because the hand-off
views would have named runs tile-16 and top-25; 3bcd2b8 changes only
those names.

Tile-19
-------

The tile took 62 minutes to its views. Its netlists, extraction and
timing views equal tile-18's (same files, the SPEF apart from its date).

Tree and global route
---------------------

Every stage up to global routing wrote the same databases as top-27
(``4_cts``: 1,531 hold buffers; ``5_1_grt.odb`` equal byte for byte),
because 71bd0ac changes only the sessions on routed databases.

First ECO
---------

The detailed route took 59 minutes (3 markers after the last iteration,
0 in the end) and wrote the same database as top-27's. The swap stage's
session, the first to read the SPEF before the SDC, chose a reference
0.3 ps from the mean and read hold 13.5 ps worse than top-27's did on the
same database::

    top_open: clk budgets from g_bank[0].u_bank.radial_a[45]$_DFF_P_/CLK, 0.3 ps from the mean (nearest register 0.3 ps)
    vt_swap: after, setup 23.6 ps, hold -12.1 ps

(top-27: ``vt_swap: after, setup 23.6 ps, hold 1.4 ps``.)

The first ECO then ran as in top-27: the tiles stood at +1.5 to +58.8 ps
at SS before its balance and at -14.2 to +1.2 ps at SS and -9.4 to
+21.5 ps at FF after it, and the port-register step left the spread at
43.0 ps at SS with the same tap and delay buffer (``ecotap_9``,
``ecodelay_4``). It read hold -12.1 ps at FF on the extraction, where top-27's
first ECO had read +1.4 ps, and its hold step placed 110 buffers (top-27:
102), so that 190 cells were new or moved against 182. Before its route it read setup
+26.5 ps at SS and hold +8.1 ps at FF. The route took 53.5 minutes
(markers 4,800 to 2, peak 39.5 GB).

Second ECO
----------

On the first ECO's extraction the second ECO read hold -3.2 ps at FF
(top-27: -3.7 ps) and placed 83 hold buffers (top-27: 85), ending at
setup +26.6 ps at SS and hold +8.0 ps at FF before its route.
Its route took 47 minutes (markers 988 to 0).

Third ECO
---------

On the second ECO's extraction the third ECO read setup +26.4 ps at SS
and hold +6.4 ps at FF. It made the driving chains of ten slow tile
inputs SLVT (42 cells, as in top-27) and placed four hold buffers, the
first of which took ``g_bank[2].u_bank.write_q[45]`` from +6.4 to -3.7 ps
before two more brought it to +15.1 ps. It ended at setup +26.4 ps at SS
and hold +8.0 ps at FF before its route.
The route took 45 minutes (markers 689 to 0, peak 39.8 GB).

Final database
--------------

The layout ended at 16:45 UTC, 5 h 43 min after the start. The final
database has 52,146 cells (637 SLVT) and 7,540.7 um2 of cells, and the
flow reads setup +26.5 ps at SS and hold +8.0 ps at FF on its extraction.
Its tile report equals top-27's to 0.1 ps::

    slow range                   -30.7 to -2.5, spread 28.3, window -15 15
    fast range                   -10.2 to +0.2, spread 10.3, window -10 30

Seven rings stand outside the SS window (rings 1 and 6 to 11) and ring 1
outside the FF window. The cause was traced on top-27's databases, whose
tile branch and ECO edits these repeat. Sessions on each stage's
database with its paired extraction, using the tile report's own
procedures, give:

==========================================  =========  ================  ================
stage                                       corner     rings 0 to 5      rings 6 to 11
==========================================  =========  ================  ================
swap extraction, before the balance         SS         +1.5 to +14.4     +48.9 to +58.8
the balance's estimate                      SS         -14.6 to -1.8     -5.4 to +0.8
first ECO's route                           SS         -15.9 to -2.7     -30.9 to -24.1
final                                       SS         -15.7 to -2.5     -30.7 to -23.9
the balance's estimate                      FF         -9.7 to -1.9      +16.4 to +21.3
final                                       FF         -10.2 to -3.0     -5.2 to +0.2
==========================================  =========  ================  ================

(ps, tile registers against the top registers' mean; top-27. The
estimate was rebuilt in a new session from the first ECO's logged edits
and lies within 0.4 ps of the log.)

The whole shift comes in the first ECO's route; the second and third
move no tile by more than 0.25 ps. The top registers' mean came 5.7 ps
later at SS, but the branch root came as much later through the same clk
port net, so the west offsets moved by about 1 ps. The east column's pins
came 19 ps earlier. On the swap extraction the east arm's M5 wire carried
28.5 fF, 12.4 fF of it coupled to ``flux[295]`` (ring 6's
``tout_data[77]``), which runs beside it. The first ECO's slew step
buffered that net, and its route laid it elsewhere: the arm then reads
20.7 fF, its wire delay at SS falls from 56.3 to 37.8 ps and the next
buffer's from 55.1 to 49.9 ps. With the 33 branch nets' routed parasitics
spliced into the balance's session, every ring lands within 0.4 ps of the
final database. The balance had sped the east column up with SLVT swaps
against a load that its own ECO then took away.

Two fixes follow from this, neither in this run's flow. A swap-only trim
of the branch on the extraction of the last ECO's route, run in a session
on top-27's final database, put rings 6 to 11 at -4.9 to +1.2 ps at SS and
+4.0 to +8.9 ps at FF with setup and hold unchanged; ring 1 stays 0.7 ps
outside at SS and 0.2 ps at FF, because its path is all LVT already and
the flow loads no slower twin. A non-default rule with double spacing on
the branch's long nets would keep a data neighbour from moving them; it
was not tried.

Sign-off
--------

The tile's sign-off ran beside the top's layout and passed (27 checks,
equal to tile-18's figures). The top's sign-off started at 16:46 and met
every limit that it reached. It failed slack only on the pending list::

    FAIL  slack        36 of 37 items passed, 105 s
            fail pending/*: nothing fails under the pending row fse_top:slack: remove the row

The row had been left in for a result that was not yet laid out, so a
passing run could not end SIGNOFF PASS. The run was stopped at 17:09 in
the DRC check (``runs/top-28/top-28_signoff_fse_top_first.txt``), the row
was removed (commit 6425f0d), and ``make signoff`` was started again at
17:09 in the same build folder. Every stage of both levels was kept by
its content stamps. The tile passed again (27 checks). The top::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fse_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fse_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

With both layouts kept, ``scripts/signoff.sh`` started the tile's and the
top's sign-off runs within a minute of each other. The tile's run empties
its folder when it starts and wrote its report (PASS, on the GDS whose
hash the top's run names) at 17:27, and the top's levels check had not
found it. In every earlier run the tile's sign-off ended while the top was
still being laid out. Commit 026f302 starts the top's run after the
tile's has ended.

The top's other 28 checks pass:

=================================  ======================  ======================
check                              top-27                  top-28
=================================  ======================  ======================
setup SS / hold FF, sign-off       +26.6 / -4.6 ps         +26.5 / +8.0 ps
hold TT                            +4.4 ps                 +13.4 ps
port registers, SS / TT / FF       42.7 / 39.8 / 38.4 ps   42.7 / 39.8 / 38.4 ps
clock slew, TT                     53.7 ps                 53.7 ps
IR drop, VDD / VSS                 1.371% / 0.784%         1.371% / 0.784%
power, TT                          83.57 mW                83.57 mW
cells, cell area                   52,140, 7,540.2 um2     52,146, 7,540.7 um2
flat timing, setup SS / hold FF    +26.6 / -4.6 ps         +26.5 / +3.1 ps
=================================  ======================  ======================

The worst setup path is ``u_sequencer.word_q[50]`` to
``u_gap_interpolator.rotor_outer_a[19]`` and the worst hold at FF is
``g_bank[2].u_bank.pad_q[2]`` into the SRAM's ``wd_in[2]``. Top-27's
``scan_in[9]`` endpoints meet hold by no less than that +8.0 ps. Flat timing passes
with hold +3.1 ps at FF inside ring 5's tile. DRC passed on the 387
windows drawn, and LVS, routing, equivalence, crossings, gate-level
simulation, the bench (16 of 16), coverage and mutants pass.

Own checks
----------

The second ``make signoff`` ran every own check on the same databases::

    signoff: 2 missed: fse_top boundary-compare

Flat timing passes (setup +26.5 ps at SS, hold +3.1 ps at FF inside ring
5), as do both scan shift simulations, the floorplan checks and the
floorplan self-test, slices, four-state, synchronizer skew, latency and
both SLVT shares (top 637 of 52,146 cells). The views were built. The
boundary comparison misses as in top-27: 662 of 3,811 tile pins over 5 ps
at SS (worst ring 10's ``cfg_rdata[15]``, view 12.1 ps optimistic) and 179
of 3,819 at FF (worst ring 1's ``cfg_rdata[18]``, view 14.9 ps
pessimistic). The tile report above stays a miss. Both stand in
``signoff/pending``.

The figures that ``--record`` wrote are kept in
``runs/top-28/signoff_csv_against_release-1.1.diff`` and not committed to
``runs/signoff.csv``, because the top is not signed off. The routed top is
``runs/top-28/fse_top_route.png``.

A third ``make signoff``, on commit b12294f (with 026f302) in the same
folder, started at 17:56 and kept every stage. The tile's sign-off ended
SIGNOFF PASS at 18:05 on 14 cores, and the top's, started after it, ended
SIGNOFF PASS (29 checks) with the figures above. The tile trim and the branch's spacing rule are
not in the flow.
