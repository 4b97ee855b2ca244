Top-25: make signoff from an empty build folder
===============================================

``make signoff`` on commit f094c24 from an empty build folder, started at
12:21 UTC: the tile on eight threads (run tile-16), the top's stages on
six and its routes on twelve (run top-25), then ``signoff`` on both levels
with ``--record`` and every own check of ``scripts/signoff.sh``, which now
includes the boundary comparison. Nothing else large ran beside the top's
routes; RTL-level bench runs of other work (two threads, under 3 GB) ran
beside the ECO stages and the routes.

Tile-16
-------

The tile flow with the FF offset window of -10 to +30 ps (commit 7dec128)
took 52 min from synthesis to its views. Its final report equals tile14's
in every figure: 38,077 cells, 5,142.5 um2 of cells, setup +12.1 ps at SS
and hold +3.1 ps at FF. The wider window lowers only the minimum delays of
the budgets on the tile's outputs, which the tile's hold repair had met
already, so no cell changed. The views differ from tile14's in those
budgets only.

Layout of the top
-----------------

Up to global routing top-25 equals top-24 (same tile netlist, views and
flow): the tiles at -9.1 to -8.1 ps at SS and +9.3 to +10.2 ps at FF after
the tree, 315 and 237 hold buffers, setup -4.2 ps and hold -6.4 ps (an
SRAM's ``ce_in``) at global routing.

===========================================  ===========================================
stage                                        top-25
===========================================  ===========================================
detailed route                               60.4 min, peak 40.3 GB; markers 15,931,
                                             2,106, 1,453, 43, 9, 9, 0
extracted                                    setup +23.2 ps (SS), hold -4.8 ps (FF);
                                             no SLVT swap needed
first ECO (21 min)                           tiles after the balance -6.7..+7.8 ps SS,
                                             -0.2..+10.6 ps FF; 7 clock nets and 46
                                             data nets buffered; 159 hold buffers;
                                             210 cells, 402 nets to route
first ECO route                              49.3 min, peak 39.1 GB; markers 3,457,
                                             1,167, 1,130, 8, 1, 1
extracted                                    setup +23.2 ps, hold -0.1 ps; port
                                             registers within 46.6 ps; no register
                                             clock pin over 64.5 ps, no data pin over
                                             320 ps
second ECO                                   10 hold buffers, 19 nets to route
second ECO route                             47.0 min, peak 39.4 GB; markers 668, 647,
                                             652, 1, 0
third ECO (tile pins)                        no tile clock pin over 50 ps; drivers of
                                             slow tile inputs made SLVT, no net changed
third ECO route                              42.4 min, peak 39.2 GB; markers 772, 535,
                                             532, 0
final                                        50,549 cells, 7,429.2 um2; setup +23.2
                                             ps SS, hold +8.1 ps FF; tiles -7.5..+7.2
                                             ps SS, -0.3..+10.1 ps FF
===========================================  ===========================================

The layout ended at 17:50 UTC, 5 h 29 min after the start, about an hour
later than planned because each of the three ECO routes took 42 to 49 min.

- The first ECO now keeps the register clock-slew buffer on the net of
  ``u_regs.cfg_we[5]`` (97.6 ps at SS, top-24), since it moves the port
  registers' spread by less than 0.1 ps (commit 97b59c4). After it no
  register clock pin was over 64.5 ps at SS.
- All twelve tiles lie inside both windows on the final database (SS -15
  to +15 ps, FF -10 to +30 ps), the first routed run to do so. The tile
  built for the wider FF window is the same tile, so the window row of the
  pending list can close once the sign-off of this database passes.
- The third ECO changed no net, only cell masters (SLVT), but its route
  still took 42.4 min, because a master swap makes the router check the
  swapped cells' pins again. Design review B5 expected an ECO route to be
  skipped when its ECO changed no net; a swap counts as a change.
- The first ECO buffered 46 data nets for slew, among them 34 tile outputs
  (``tout_data`` and ``cfg_rdata`` of rings 0, 1, 5, 6, 10 and 11) with a
  buffer beside the tile's pin. Those are the outputs where the boundary
  comparison of top-22 found the view's lumped load furthest from flat
  timing.

The routed top is ``runs/top-25/fse_top_route.png`` and the tile
``runs/top-25/fse_tile_route_tile-16.png``; the tiles' final offsets are in
``runs/top-25/top-25_6_final_tiles.txt``. The two short strips at the west
ends of the channels between rings 3, 4 and 5 are the rows for the AHB-Lite
output buffers.

The restored floorplan check
----------------------------

The floorplan check restored after this run (no cell in a channel between
tiles) fails on top-25's final database: 278 cells in the west channels
between rings 5 and 4 (148) and rings 4 and 3 (130), of which 34 are the
AHB-Lite output buffers, 56 input buffers, 4 other buffers and 184 tap,
decap and filler cells in the rows that ``flow/top/floorplan.tcl`` of
f094c24 opens there (``runs/top-25/top-25_check_floorplan_restored.txt``).
The check of f094c24 itself accepts them.

Sign-off
--------

``signoff run ... --record -j 14`` on both levels
(``runs/top-25/tile-16_signoff_fse_tile.txt``,
``runs/top-25/top-25_signoff_fse_top.txt``)::

    SIGNOFF PASS fse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fse_top (not signed off): 26 passed; failed: grid, ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ====================  ====================
figure                                  release 1.1 (top-19)  top-25
======================================  ====================  ====================
tile setup at SS / hold at FF           +7.4 / +2.1 ps        +6.1 / +3.1 ps
top setup at SS / hold at FF            +7.2 / +9.1 ps        +23.2 / +8.1 ps
top's cell area                         8,319.7 um2           7,429.2 um2
top's power at TT, workload             85.16 mW              83.56 mW
tile power at TT, workload              2.716 mW              2.731 mW
======================================  ====================  ====================

The top's three misses:

- grid: 72 supply pins on no net, on the 36 cells of the tile branch and
  the clock delay stages. ``global_connect`` skips dont_touch cells
  (ODB-0383, three times in each stage's log), and the tree stage marks
  those cells dont_touch. No top since release 1.1 had reached sign-off,
  so the miss had not been seen. Commit c661814 lifts the mark around each
  stage's ``global_connect``; on a copy of this final database that takes
  the pins on no net from 72 to 0. Not yet laid out.
- ir: the drop analysis could not count those cells' current, for the same
  cause.
- clocks: clock slew at TT 61.1 ps at ``u_sequencer.word_q[56]``'s clock
  pin (limit 60 ps), 7 of 6,351 pins over, in func and shift mode. These
  are the word gate's registers that stand about 120 um south of the rest
  (design review F17). The first ECO buffers a register clock pin only when
  it reads more than 64.5 ps at SS and stands at least 10 um from its
  driver, and after the last ECO no pin read over 64.5 ps at SS, so these
  pins were not repaired; their SS figures were not read in this record.

Every other check passed, among them setup and hold in both modes at both
corners, port skew, slew and capacitance, crossings, equivalence,
gate-level simulation, mutants, routing (no marker on the final database,
where a fresh ``drt::check_drc`` of top-23 had shown 41) and the kit's DRC
on the windows drawn. The figures that ``--record`` wrote are kept as
``runs/top-25/signoff_csv_against_release-1.1.diff`` and not committed to
``runs/signoff.csv``, which stays release 1.1's record, because top-25 is
not signed off.

The own checks after the sign-off runs all passed except the boundary
comparison, and ``make signoff`` ended at 19:12 UTC, after 6 h 50 min
(410.4 min), with::

    signoff: 2 missed: fse_top boundary-compare

============================  ==========================================================
own check                     result on tile-16 and top-25
============================  ==========================================================
hand-off views                pass
flat timing                   pass: setup +23.2 ps at SS, hold +3.1 ps at FF
                              (release 1.1: +7.2 and +1.5 ps)
boundary comparison           miss: 773 of 3,811 pins over 5 ps at SS, 178 of 3,819 at
                              FF (below)
scan shift, tile / top        SCAN PASS / SCAN PASS
slices, floorplan (tile,      pass; the floorplan check of f094c24, which accepts cells
top, self-test)               in the rows opened in two channels (13 of 13 self-test
                              cases)
four-state, latency           XCHECK PASS, LATENCY PASS
SLVT share, tile / top        5.4% / 1.8%
============================  ==========================================================

The boundary comparison (``runs/top-25/top-25_boundary_compare.txt``, the
first on a database of this flow from an empty folder) has the worst pin
of every ring's inputs within 3.3 ps. The largest differences are tile
outputs with the view pessimistic: ``cfg_rdata[21]`` of every ring at
+9.2 to +13.1 ps at SS, and ``tout_data`` and the tile-to-tile
``scan_out`` links up to +12.0 ps at FF. On top-22 the worst output had
been -14.6 ps, the view optimistic, on a BUFx2 tile output driving a long
top wire; in top-25 the first ECO put buffers beside 34 such outputs. Why
the remaining outputs read about 10 ps pessimistic at both corners was
not found.
