Top-29: the tiles' clock offsets set on the last route's extraction
====================================================================

Top-28 signed off, but its final tile report put seven tiles outside the
offset windows of the tile's SDC (-30.7 to -2.5 ps at SS, -10.2 to
+0.2 ps at FF), and no check of ``make signoff`` judged them. The first
ECO balances the tile branch on the swap stage's extraction, and its own
route then moved the east column about 23 ps earlier at SS
(runs/top-28.rst). Three commits change this:

* 5dfb776 measures the tile's mean register latency on the routed tile
  (``make tile-latency``, ``flow/tile/latency.tcl``), adds the tile trim
  after the third ECO's route (``5_12_eco_extract``, ``5_13_eco_trim``,
  ``flow/top/eco_trim.tcl``), and adds the own check
  ``scripts/tile_window.sh`` to ``make signoff``.
* 5f546e2 takes the ``tile-window`` row out of ``signoff/pending`` before
  the run, cleans the comments of ``flow/top.mk`` and
  ``scripts/signoff.sh``, and names run top-29 in the views.

The tile's RTL and layout are tile-19's. The top's RTL, floorplan and
every stage up to the third ECO's route are top-28's.

How it was run
--------------

``make signoff`` on commit 5f546e2 ran from 20:17 to 21:07 UTC in a copy of top-28's
build folder, with ``SIGNOFF_TILE_CORES=12``. Every stage of the tile and
every stage of the top through ``5_11_eco_tile_route`` was kept by its
content stamps. These are the databases that top-28 laid out from an
empty folder on 3bcd2b8 (tile-19 and top-28).

The new stages had run in the same folder before, from ``make
tile-latency`` and ``make top-eco-trim`` on the working tree that became
5dfb776: ``7_latency_slow`` and ``7_latency_fast`` (0.3 min each),
``5_12_eco_extract`` (0.6 min) and ``5_13_eco_trim`` (33.2 min). ``make
signoff`` kept them too, since their inputs and commands equal
5f546e2's. It ran ``6_final`` (1.9 min) and ``6_gds`` (0.2 min), then the
tile's sign-off, the top's after it, and the own checks. An earlier start
of the trim, which placed the tiles by the views' latency (below), was
stopped after eight decisions.

This is not a run from an empty folder. Such a run takes about 6.5 hours
and was not made in this session.

The tile's register latency
---------------------------

The tile's SDC counts its port budgets from the mean clock arrival at its
registers, and its windows bound that mean against the mean at the top's
registers. The flow's tile report (``top_tile_offsets`` in
``flow/top/reports.tcl``) places a tile's registers at the middle of the
view's earliest and latest clock-tree arcs behind the clk pin. On the
routed tile, at the pin slew of the top's pin buffers, the mean lies
later (``runs/top-29/tile-19_latency.txt``):

==========  ===========================  ==================================
corner      view arcs, middle            registers' mean (range)
==========  ===========================  ==================================
SS          238.3 ps (193.0 to 283.5)    251.8 ps (200.2 to 276.2)
FF          143.2 ps (117.1 to 169.3)    150.8 ps (119.9 to 165.5)
==========  ===========================  ==================================

So every offset in the flow's tile reports up to the third ECO reads
13.5 ps early at SS and 7.6 ps early at FF. Top-28's final report
(-30.7 to -2.5 ps at SS, -10.2 to +0.2 ps at FF) becomes -17.2 to +11.1 ps
and -2.6 to +7.7 ps on the tile's own definition. Rings 6 to 8 stand
outside the SS window, and ring 1 is inside both windows. The trim and the
final stage take the measured latency (``flow/top/tile_latency.tcl``).
The stages from the tree to the third ECO keep the view's middle.

The check
---------

``scripts/tile_window.sh`` measures each offset from the sign-off runs'
netlists and parasitics. The top, with the tile views that its sign-off
reads, gives the mean at the top's 6,247 registers and each tile's clk pin
arrival and slew. The tile alone, with each pin's slew at its clk port,
gives the mean at its 3,950 registers after the pin. Flat timing would
give the sum in one session. A flat version of the check, run first, put
top-28's tiles 8.9 to 9.1 ps later than the flow's report at SS, and
4.4 ps earlier than this one. Its top mean was the same, 586.8 ps. In the
tile alone, the clk port's input wire takes 8.3 ps at SS to the first
clock buffer. The flat session's hierarchical read (``read_spef -path``)
appears to lose part of that wire's delay. This was not traced further,
so the check does not use flat timing.

On top-28's sign-off folders the check fails (2 minutes,
``runs/top-29/top-28_tile_window.txt``)::

    g_ring[6].u_tile       317.9   46.8   -17.3*     213.7   23.9    +2.5
    g_ring[7].u_tile       317.8   47.1   -17.3*     216.2   24.2    +5.0
    g_ring[8].u_tile       318.4   47.1   -16.7*     216.8   24.2    +5.6
    tile_window: SS top mean 586.8 ps, tiles -17.3 to +11.0 ps, window -15 to +15
    tile_window: FF top mean 362.0 ps, tiles -2.4 to +7.8 ps, window -10 to +30
    tile_window: FAIL, 3 offsets outside their windows (* above): ...

That is within 0.2 ps of the trim's own measure on the same database.

The trim
--------

On the third ECO's extraction (``runs/top-29/top-29_5_13_eco_trim.txt``):

* The tiles stood at -17.2 to +11.1 ps at SS and -2.6 to +7.7 ps at FF.
* The spread pass swapped ``tilebranch_east_trunk`` back to LVT, which put
  rings 6 to 11 about 14 ps later at SS (-2.9 to +11.1 ps).
* The hold guard refused five swaps that would have moved ring 3, ring 4
  or the branch root earlier. Each of them would have taken hold at FF
  from 8.0 ps to between 5.3 and 7.8 ps.
* The two passes swapped ``east_south``, ``ring2`` and ``ring9`` away and
  back, by their second measures, and ``ring11`` to SLVT.
* No reference stage was swapped, since every tile was already later than
  the windows' lower edges.

The trim ended with every tile inside both windows and two cells changed
against top-28 (``tilebranch_east_trunk`` BUFx8 SLVT to LVT,
``tilebranch_ring11`` BUFx12 LVT to SLVT). Setup +26.5 ps at SS and hold
+8.0 ps at FF are unchanged. The final stage's report::

    slow range                    -2.9 to +11.1, spread 13.9, window -15 15
    fast range                    -2.6 to +13.1, spread 15.6, window -10 30

The stage took 33.2 minutes. Most of that went on swaps that the window
pass undid, and on refused swaps, each of which cost a round of scoring.
Commit 708f8a1 scores each round once, tries the swaps best first,
remembers refusals within a pass, and keeps a spread swap only if it
narrows the spread. On the same inputs it took 13.6 minutes and wrote a
``5_13_eco.odb`` equal byte for byte to this one (below).

Sign-off
--------

The tile's sign-off ended SIGNOFF PASS (27 checks, 12 cores) with
tile-19's figures (``runs/top-29/tile-19_signoff_fse_tile.txt``). The
top's, started after it, ended SIGNOFF PASS with 29 checks
(``runs/top-29/top-29_signoff_fse_top.txt``)::

    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ======================  ======================
check                              top-28                  top-29
=================================  ======================  ======================
setup SS / hold FF, sign-off       +26.5 / +8.0 ps         +26.5 / +8.0 ps
hold TT                            +13.4 ps                +13.4 ps
port registers, SS / TT / FF       42.7 / 39.8 / 38.4 ps   42.7 / 39.8 / 38.4 ps
clock slew, TT                     53.7 ps                 53.7 ps
IR drop, VDD / VSS                 1.371% / 0.784%         1.371% / 0.784%
power, TT                          83.57 mW                83.57 mW
cells, cell area                   52,146, 7,540.7 um2     52,146, 7,540.7 um2
=================================  ======================  ======================

The worst setup path is still ``u_sequencer.word_q[50]`` to
``u_gap_interpolator.rotor_outer_a[19]``. The worst hold at FF is still
``g_bank[2].u_bank.pad_q[2]`` into the SRAM's ``wd_in[2]``. DRC passed on
the 387 windows drawn, and LVS, routing, equivalence, crossings,
gate-level simulation, the bench (16 of 16), coverage and mutants pass.
The sign-off record's power figure moved from 83.5663 to 83.5666 mW
(``runs/signoff.csv``). The routed picture is byte for byte top-28's.
During the run the working tree held uncommitted edits to the README and
to files under ``doc/`` and ``runs/``, which no stage or check reads. The
views' README names the commit with that note.

Own checks
----------

``make signoff`` ended with one miss::

    signoff: 1 missed: boundary-compare

* The tile window passes (``runs/top-29/top-29_tile_window.txt``)::

      tile_window: SS top mean 586.8 ps, tiles -2.9 to +11.0 ps, window -15 to +15
      tile_window: FF top mean 362.0 ps, tiles -2.4 to +13.2 ps, window -10 to +30
      tile_window: PASS, every tile inside both windows

  The latest tile at SS is ring 3 (+11.0 ps) and the earliest rings 6
  and 7 (-2.9 ps). At FF ring 1 is the earliest (-2.4 ps) and ring 9 the
  latest (+13.2 ps).
* Flat timing passes: setup +26.5 ps at SS, hold +3.1 ps at FF.
* Both scan shift simulations pass, as do the floorplan checks and the
  floorplan self-test, slices, four-state, synchronizer skew, latency and
  both SLVT shares. The views were built.
* The boundary comparison misses as before: 659 of 3,811 tile pins are
  more than 5 ps from flat timing at SS (worst ring 10's
  ``cfg_rdata[15]``, view 12.1 ps optimistic), and 179 of 3,819 at FF
  (worst ring 1's ``cfg_rdata[18]``, view 14.9 ps pessimistic). Its row
  stays in ``signoff/pending``.

Not done
--------

* No run from an empty build folder. The stages that this run kept equal
  top-28's, which were laid out from an empty folder on 3bcd2b8.
* The stages from the tree to the third ECO still place the tiles by the
  middle of the view's arcs, 13.5 ps early at SS. The first ECO's balance
  therefore aims off-centre, and the trim corrects it.
* Comments in the flow's stage scripts and in the SDC still tell earlier
  runs. Cleaning them changes those stages' inputs, so it waits for the
  next layout from an empty folder.
* A spacing rule on the branch's long nets was not tried.

Second run, with the faster trim
--------------------------------

``make top-eco-trim`` on the trim of commit 708f8a1, in a copy of this
run's build folder, took 13.6 minutes. It made the same two swaps and
wrote ``5_13_eco.odb`` and the tile report equal byte for byte to this
run's (``cmp``). A first start of it was stopped by an edit of the stage's
script during the run (STA-0341, incomplete command), and was started
again. ``make signoff`` on commit 708f8a1 then ran from 21:54 to 22:51 UTC
(``SIGNOFF_TILE_CORES=12``). Every flow stage was kept by its content
stamps, ``6_final`` and ``6_gds`` included. The tile's and the top's
sign-off runs ended SIGNOFF PASS (27 and 29 checks) with the figures
above, and the own checks ended as above::

    signoff: 1 missed: boundary-compare

The tile window read -2.9 to +11.0 ps at SS and -2.4 to +13.2 ps at FF,
flat timing +26.5 / +3.1 ps, and the boundary comparison 659 and 179 pins
over 5 ps.
