Top-22 routed, tile15 and top-23: the tile offset set after routing
====================================================================

Top-22 (``runs/top-20.rst``) was judged at global routing with its tiles
inside the SS window and up to 2.3 ps below the FF window. We routed it
and read the tiles again on the routed extraction. Release 1.1 stays the
release: no run of this record went through ``make signoff``.

Build folders (under the cache, none committed): ``build/top22`` (commit
7e78039, tile14's views), ``build/tile15`` and ``build/top23`` (commit
4464834 and its successors in this record). Six threads for the top's
stages, twelve for its routes, eight for the tile.

Top-22 after detailed routing
-----------------------------

The route ended with no marker in 64.3 minutes. On the flow's extraction
the top met setup by +22.7 ps at SS and hold by +1.4 ps at FF, but the
tiles had moved far out of their windows
(``flow/top/reports.tcl``, ``top_tile_report`` on the routed database)::

    slow range                   +39.0 to +62.3, spread 23.3, window -15 15
    fast range                   +26.3 to +50.4, spread 24.2, window 0 30

Two things moved. The top's registers came 39.5 ps earlier at SS (mean
599.7 ps on the global-route estimate, 560.2 ps extracted) and 22.2 ps
earlier at FF. Their tree is mostly buffers, but its wires are long, and
the global-route estimate overstates them. The tile branch came 5 to
19 ps later at SS: the balance at global routing had swapped its column
and half buffers to slower sizes to make up for an estimate that put the
tiles 19 to 35 ps early. Neither estimate can place the tiles to a few
picoseconds, so the offset is now set after routing (below).

The extraction also showed that the tiles' FF offsets follow their SS
offsets, at about two thirds of them (ring 0: +47.5 ps at SS and +31.5 ps
at FF). The placement estimate had put the tiles 15 to 18 ps later at FF
than at SS, which is why top-20 chose an FF window of 0 to +30 ps. Routed,
a tile that meets the SS window near its centre also meets an FF window
near its centre, so the FF window is now -15 to +15 ps.

The first ECO (``flow/top/eco.tcl`` as of top-19) found one port register
off the mean: ``u_regs.cfg_we[6]``, placed beside ring 6's pin, hung on a
level-1 net of the register tree through four wire repeaters, 64.2 ps
after the mean at SS against the limit of 50 ps. The ECO moves only
registers behind clock gates, so it stopped there::

    eco: port registers before: slow +64.2 ps at u_regs.cfg_we[6]$_SDFF_PN0_/CLK, ...
    eco: u_regs.cfg_we[6]$_SDFF_PN0_/CLK is +64.2 ps at slow and behind no clock gate: stop

Hold lost in detailed routing
-----------------------------

``scripts/hold_loss.py`` compares each endpoint's hold at FF on the
global-route estimate with the routed extraction
(``runs/top-20/top-22_hold_loss.txt``). Of the 12,457 endpoints within
60 ps at global routing, the median lost 0.6 ps, 1% lost more than
11.5 ps and the worst 35.0 ps. The largest losses were clock shifts:
tile inputs (the tiles moved, above), an SRAM tap and the sequencer's
gated word registers. The pre-route hold margin is now that 99th
percentile, 12 ps instead of 20, and the hold repair of the first ECO,
with its own 8 ps, takes the rest.

The offset set on the extraction
--------------------------------

The first ECO now starts by placing the tiles on the extraction, with
edits that keep every extracted wire valid:

- branch buffers swap to their SLVT or RVT twins (same outline and pins),
  one at a time while the spread narrows;
- delay stages go in at the clk port, ahead of the register tree or of
  the branch root, while that brings the tiles nearer the windows'
  centres;
- more swaps, toward the windows' centres.

A first trial inserted buffers on the branch's long nets instead. It
moved every tile 80 ps early, because a load pin taken off an extracted
net leaves its wire behind, so nothing on those nets can be measured in
that session. Swaps change no wire.

Port registers behind no clock gate that lie off the mean get a tap of
their own from the nearest ungated clock net within 150 um. On top-22
every register within 77 um of ``u_regs.cfg_we[6]`` sat behind a gate of
bank 2, and the tap came from the net ahead of the gap interpolator's
save gate, 72 um away.

On top-22's routed database (with the windows of tile15, a trial of the
stage alone, ``runs/top-23/top-22_eco_trial.txt``)::

    tiles before the balance: slow +39.0 to +62.3 ps, fast +26.3 to +50.4 ps
    spread: tilebranch_east_south from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, ...
    ecostage_... (BUFx4_ASAP7_75t_L) ahead of the register tree: ...
    ecostage_... (BUFx2_ASAP7_75t_L) ahead of the register tree: ...
    tiles after the balance: slow -12.2 to +1.3 ps, fast +0.9 to +16.2 ps
    u_regs.cfg_we[6]$_SDFF_PN0_/CLK is +64.2 ps at slow and behind no clock gate:
        ecotap_9 from delaynet_21_clk beside u_gap_interpolator.u_gate_save.u_icg/CLK (72 um away),
        spread 64.2 to 42.5 ps

The tiles then lay inside the SS window and 1.2 ps above the FF window,
and the port registers within 42.5 ps of the mean. The stage took 22
minutes, most of it in the threshold swaps.

The tree stage had aimed the tiles at the SS window's centre alone. With
the FF window centred as well, it left them at +12.3 ps at SS and +21.7 ps
at FF in top-23's first try, outside the FF window, and the stage stopped
as it should. The delay stages now go in while they bring the tiles nearer
both windows' centres, which took a third stage (-12.4 ps at SS, +7.4 ps
at FF).

Tile15
------

Tile15 is the tile rebuilt with the FF window at -15 to +15 ps, so its
minimum input delays are -15 ps instead of -30 ps, and its outputs carry
the hold that the top no longer needs to add behind them. It passes its own
sign-off (``runs/top-23/tile-15_signoff.txt``,
``signoff run signoff/fse_tile.toml -D tile_build=build/tile15``). Hold
buffers are counted by ``scripts/tile_hold_buffers.tcl``.

======================================  ==========  ==========  ==========
figure                                  tile-12     tile14      tile15
======================================  ==========  ==========  ==========
FF window                               none        0 to +30    -15 to +15
cells                                   37,484      38,077      37,785
hold buffers in the routed tile         2,422       3,016       2,720
of them on the 130 sweep inputs         921         817         608
setup at SS, sign-off                   +7.4 ps     +6.1 ps     +5.9 ps
hold at FF, sign-off                    +2.1 ps     +3.1 ps     +2.4 ps
power at TT                             2.715 mW    2.731 mW    2.711 mW
sign-off                                PASS        PASS (28)   PASS (28)
======================================  ==========  ==========  ==========

Top-23
------

Top-23 is the whole top flow from synthesis with tile15's views, the
windows centred at both corners, the tree stage aimed at both, a hold
margin of 12 ps and the first ECO as above.

=================================================  ====================  ====================  ====================
figure                                             release 1.1 flow      top-22                top-23
=================================================  ====================  ====================  ====================
hold buffers at the tree stage                     10,309                1,381                 341
hold buffers at global routing                     1,665                 367                   269
top's own cells, tree stage / global route         60,126 / 61,858       51,088 / 51,528       49,901 / 50,247
setup at SS / hold at FF, global route             -7.9 / -1.3 ps        -6.7 / -8.5 ps        -1.3 / +2.7 ps
tiles at SS / FF, tree stage                       -85.6..-53.2 /        -9.1..-8.1 /          -12.7..-11.6 /
                                                   -41.0..-4.9 ps        +9.3..+10.2 ps        +7.1..+7.9 ps
detailed route                                     (top-18)              64.3 min, no marker   69.2 min, no marker
setup at SS / hold at FF, routed extraction        (top-18)              +22.7 / +1.4 ps       +18.4 / -16.5 ps
tiles at SS / FF, routed, before the first ECO     not measured          +39.0..+62.3 /        +28.0..+64.0 /
                                                                         +26.3..+50.4 ps       +29.8..+56.4 ps
tiles at SS / FF, after the first ECO's balance    not measured          not run               -19.9..-3.1 /
                                                                                               +1.4..+18.7 ps
hold buffers of the first ECO                      (top-18)              9 (trial: 13)         165
=================================================  ====================  ====================  ====================

The hold classes of top-23 (``runs/top-23/top-23_*_hold_classes.txt``)
show where the remaining pre-route buffers go: 161 of the 341 at the tree
stage and 205 of the 269 at global routing are scan shift links within
one leaf net, and 47 and 11 are on tile outputs into the bank write
registers.

Routed, top-23 lost more hold than top-22 (``runs/top-23/top-23_hold_loss.txt``:
99th percentile 36.5 ps, worst 56.2 ps). The worst endpoints are tile
inputs of rings 10 and 11, which came 28 to 64 ps late before the ECO's
balance took them back, so that figure measures the tiles' shift more
than the route. The first ECO found 150 endpoints below its 8 ps margin
and repaired them with 165 buffers, while 1,138 fewer went in before
routing than in top-22 (610 against 1,748).

The first ECO's balance (``runs/top-23/top-23_5_4_eco.txt``)::

    tiles before the balance: slow +28.0 to +64.0 ps, fast +29.8 to +56.4 ps
    spread: tilebranch_east_north from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, 0.93, ...
    ecostage_711881 (BUFx4_ASAP7_75t_L) ahead of the register tree: ... slow +4.1 to +20.9 ps, fast +15.3 to +33.4 ps
    ecostage_1411888 (BUFx4_ASAP7_75t_L) ahead of the register tree: ... slow -19.9 to -3.1 ps, fast +1.4 to +19.4 ps
    no stage change brings the tiles nearer their windows (best 2.06, add branch BUFx3_ASAP7_75t_L): stop
    tiles after the balance: slow -19.9 to -3.1 ps, fast +1.4 to +18.7 ps

Before the balance, top-23's tiles came as late at FF as at SS, where
top-22's had come about a third less late at FF. A delay stage moves SS
about 1.7 times as much as FF, so with the tiles' FF offsets some 21 ps
above their SS offsets no stage count fits both windows of -15 to +15 ps,
and the swaps, a few picoseconds each, could not close the gap. The miss,
up to 4.9 ps at SS and 3.7 ps at FF, is the open row ``tile-window`` in
``signoff/pending``. It affects no timing check, since the top's sign-off
times the boundary through the tile's views at the actual offsets, but the
tile's budgets then assume less than the top delivers. A lasting fix needs
a knob that moves the two corners apart (wire rather than cells) or a
branch whose delay is made of cells as the register tree's is.

The port register ``u_regs.cfg_we[6]`` came again at +56.4 ps at SS and
took the tap 72 um away, which put it at -38.1 ps on an estimate without
the tap's new wire. The port registers ended within 38.1 ps of the mean
at every corner, against the limit of 50.


The first ECO's route stopped 43 minutes in, in its third iteration::

    [ERROR DRT-1231] Pin u_ahb_port.req_wdata\[20\]$_DFF_P_/SE does not have access point

The pin's net had not been touched, and no ECO cell stood within a micron
of the flop (its neighbours are a tree delay buffer and a gain buffer). A
first fix destroyed the wires of the data nets of every cell within a
micron of a new ECO cell (2,495 nets beside top-23's 215 new cells). It
did not help: the route stopped again on the same pin, 43 minutes in, and
that step has been taken out. The router analyses pin access only for
nets without wires, so a net that a later iteration rips up can meet a
pin without an access point. ``flow/top/eco_route.tcl`` now reads such
pins from the stage's log after DRT-1231, destroys their nets' wires and
routes again, at most three times. On top-23 the retry destroyed the wires
of the pin's net (``net9577``) and routed again in the same session; the
second route passed the point of the first failure (its third iteration)
without DRT-1231; its end is below.

Boundary against flat timing
----------------------------

``scripts/boundary_compare.sh`` times every data pin of the twelve tiles
twice, at SS for setup and at FF for hold: with the tile's views (paths
to each input and from each output) and flat, with each tile's netlist and
parasitics (paths through the same pin to the endpoints beyond it). It
fails when a pin differs by more than 5 ps, or has a path in one session
only. It ran on top-22's routed database with tile14's netlist, extraction
and views, since no top of this record reached sign-off
(``runs/top-23/top-22_boundary_compare.txt``, 756 s, 5.9 GB), and it
failed:

==========================================  ==================  ==================
figure                                      SS setup            FF hold
==========================================  ==================  ==================
pins compared                               3,811               3,819
pins over 5 ps                              3,168               1,110
worst, flat less view                       +87.5 ps            -35.8 ps
inputs, pins not timed to a top port        -28.2 to +20.0 ps   -8.6 to +16.9 ps
outputs, pins not timed to a top port       +4.3 to +40.8 ps    -5.4 to +16.9 ps
==========================================  ==================  ==================

The views were about 32 ps pessimistic for setup out of the tiles, and up
to 28 ps optimistic for setup into them, which is the direction that
matters. That cause is not found. The largest figures are scan ports timed
to or from the top's ports: read flat, the SDC's mean clock arrival takes
the tiles' registers in too (611.0 against 559.7 ps at SS), so the flat
port budgets count from a later reference. ``scripts/flat_timing.sh``
reads the SDC the same way, so its port paths carry that shift as well.
The script was also seen to pass at a limit of 100 ps and to fail with the
fast view given as the slow one. The comparison is open (row
``boundary-compare`` in ``signoff/pending``).

The first ECO route's end
-------------------------

The session with the retry (``runs/top-23/top-23_5_5_eco_route.txt``,
102.2 min on twelve threads, peak 40.6 GB) stopped with DRT-1231 on the
same pin in its third iteration, destroyed the wires of ``net9577`` and
routed again from the state that the stopped route had left. That second
route ran its six iterations without DRT-1231 but did not converge:
4,218, 2,279, 2,242, 1,142, 1,134 and 1,134 markers, 923 of the 1,134
left being M1 and M2 spacing to the rails at the pins of the register
tree's BUFx12 buffers. Top-18's first ECO route, uninterrupted, went
3,413, 1,154, 1,117, 6, 5, 3. The nets at those markers had the wires of
the original route up to the ECO's database and were ripped up by the ECO
route itself. The retry inside the stopped session is replaced by a new
session from the ECO's database that takes the listed pin's net off before
routing (``flow/top/eco_route.sh``, ``runs/top-24.rst``). Top-23 was
stopped there: its views and windows are superseded, so its later ECO
stages, final stage and sign-off were not run.
