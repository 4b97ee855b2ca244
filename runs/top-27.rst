Top-27: a clone of the word gate for its far registers
======================================================

Top-26 missed one sign-off item, the port skew at SS (56.9 ps at
``u_sequencer.word_q[55]``, limit 50). The sequencer's word gate clocks 64
port registers, and the placer puts nine of them, the weight
``word_q[56:48]``, beside the gap interpolator, about 130 um south of the
gate and its other 55 registers. The tree reached the nine through wire
buffers on one leaf net, their clock pins saw 64 ps of slew at SS, and the
first ECO's route of the gate's clock net made them late.

Commit 9dc2ae0 gives the placement stage a step that splits a named clock
gate's registers into two groups by two-means and, when the groups stand
more than ``TOP_GATE_SPLIT_DISTANCE`` (60 um) apart, gives the far group a
clone of the gate on the same clock, enable and test enable. Sign-off's
equivalence takes clock gates as enables, so the clone is one more gate of
the same enable. Nothing else changed from top-26.

``make signoff`` started from an empty build folder on commit 9dc2ae0 at
03:18 UTC: the tile on eight threads (run tile-18), the top's stages on
six and its routes on twelve, with nothing else large beside the top's
routes. A trial of the top's stages up to global routing ran in a separate
folder on tile-17's views while the tile was built, and gave the same
figures stage for stage.

The first ECO left a port register outside the 50 ps (below), so the run
was stopped at 06:07 as the ECO's route began, the ECO was mended on
commit 736d6f6, and ``make signoff`` was started again at 06:07 in the same
build folder. The stage stamps kept every stage before the first ECO,
whose inputs had not changed, so the layout is the one that an empty
folder gives on 736d6f6, but the run is not one uninterrupted ``make
signoff`` from an empty folder.

Tile-18
-------

The tile took 57 minutes to its views and equals tile-17. Its sign-off
ran beside the top's layout and passed (27 checks).

Tree and global route
---------------------

The placement stage reports::

    place: clock gate u_sequencer.u_gate_word.u_icg: 55 and 9 registers around (187.4, 211.2) and (215.8, 80.9) um, 158.7 um apart: 9 registers moved to u_sequencer.u_gate_word.u_icg_clone

After the tree both gates lie within the 25 ps at which the tree stage
delays a gate, so neither took a buffer:

=======================================  ==========  ===========  ===========
gate                                     registers   top-26, SS   top-27, SS
=======================================  ==========  ===========  ===========
``u_sequencer.u_gate_word.u_icg``        64 / 55     -64.2 ps     -18.8 ps
``u_sequencer.u_gate_word.u_icg_clone``  none / 9    none         -24.2 ps
=======================================  ==========  ===========  ===========

(The tree stage's gate report, ps from the mean of all top registers after
the stage's own gate buffers.)

The change reshuffled the whole tree. The tile branch took three delay
stages in place of four, and hold repair at the tree stage placed 1,531
buffers (top-26: 771; top-25: 315), on 1,147 endpoints against 525. The
cause of the larger count was not traced; the worst hold endpoint before
repair was a scan input in the gap interpolator (-61.6 ps at FF).

===========================================  =========================  =========================
stage                                        top-26                     top-27
===========================================  =========================  =========================
tree: tile branch                            4 delay stages, tiles      3 delay stages, tiles
                                             +3.7 ps SS, +18.2 ps FF    +0.2 ps SS, +15.5 ps FF
tree: hold buffers                           771                        1,531
tree: setup SS / hold FF                     -35.0 / +12.0 ps           +0.5 / +12.0 ps
global route: hold buffers                   631                        795
global route: setup SS / hold FF             -20.9 / -2.2 ps            +1.7 / -10.6 ps
global route: tiles at SS                    -18.8 to -3.8 ps           -4.7 to +27.4 ps (rings 6 to
                                                                        11 outside the window)
global route: cells, area                    51,016, 7,453.3 um2        51,871, 7,515.0 um2
===========================================  =========================  =========================

Global routing ended with no overflow. At global routing the east column's
tiles (rings 6 to 11) read about 23 ps later than the west column's; the
first ECO sets the tiles' offsets on the routed extraction.

First ECO
---------

The extraction of the detailed route (56.2 minutes, markers 14,888 to 0)
read setup +23.6 ps at SS and hold +1.4 ps at FF after one SLVT swap. The
tiles came out between +1.5 and +58.8 ps at SS, the east column latest.
SLVT swaps on the east trunk and arm, a BUFx3 ahead of the register tree
and more swaps toward the windows' centres left them at -14.2 to +1.2 ps
at SS and -9.4 to +21.5 ps at FF (top-26: -11.4 to +3.4 and -3.9 to
+26.5).

The port-register step met a register that top-26 had also met:
``u_regs.cfg_we[5]``, the last flop of scan chain 8, which the tree hangs
on a level of its own through wire repeaters. The step tapped it from an
earlier tree net beside bank 1's radial gate, and in the first start it
stopped there::

    eco: u_regs.cfg_we[5]$_SDFF_PN0_/CLK is +75.7 ps at slow and behind no clock gate: ecotap_9 from delaynet_27_clk ..., spread 75.7 to 54.9 ps
    eco: u_regs.cfg_we[5]$_SDFF_PN0_/CLK is -54.9 ps at slow and behind no clock gate; no tap from an ungated net within 150 um narrows the spread (8 tried): stop

Top-26's tap had left the same register at -41.0 ps. Since 736d6f6 an
early register behind no gate tries a delay buffer at its clock pin when
no tap helps, as early gates do. In the second start::

    eco: u_regs.cfg_we[5]$_SDFF_PN0_/CLK is -54.9 ps early at slow and behind no clock gate: ecodelay_4 (BUFx4_ASAP7_75t_L) at its clock pin, spread 54.9 to 43.0 ps
    eco: g_bank[2].u_bank.delay_a[27]$_DFF_P_/CLK is +43.0 ps late at slow behind g_bank\[2\].u_bank.u_gate_delay1.u_icg; moving clktap_9/A would route a net of 72 um again: stop

The word gate and its clone are no longer the worst port registers. The
ECO ended with setup +26.0 ps at SS and hold +8.1 ps at FF before its
route.

Later ECOs
----------

The first ECO's route took 46.5 minutes (markers 4,694 to 3). Its
extraction read setup +24.6 ps at SS and hold -3.7 ps at FF, the port
registers within 42.6 ps of the mean at SS and 38.3 ps at FF, and 20
register clock pins of bank 0's write gate over 57 ps of clock slew at
SS, the worst 65.9 ps. At TT the worst of them reads 53.7 ps (a TT
session on the same extraction, limit 60). The second ECO placed 85 hold
buffers, and its route took 49.7 minutes (markers 1,049 to 0). The third
made the driving chains of three slow tile inputs SLVT and placed four
hold buffers, so its route ran; before it the flow read setup +25.2 ps at
SS and hold +8.1 ps at FF.

Final database
--------------

The third ECO's route took 49.4 minutes (markers 699 to 0). The final
database has 52,140 cells and 7,540.2 um2 of cells, and the flow reads
setup +24.7 ps at SS and hold +8.1 ps at FF on its extraction. Its tile
report puts the tiles at -30.7 to -2.5 ps at SS, seven rings outside the
window of -15 to +15 ps, and at -10.2 to +0.2 ps at FF, ring 1 just outside
the window of -10 to +30 ps. After the first ECO's balance they had stood
at -14.2 to +1.2 and -9.4 to +21.5 ps, so the routes after the balance
moved the range's ends 3.7 and 16.5 ps earlier at SS and 0.8 and 21.3 ps
earlier at FF against the top's registers. The cause was not traced. The
first ECO's route laid the net of the balance's delay stage ahead of the
register tree again, which would move the top's registers later.

Sign-off
--------

The layout ended at 08:59 UTC and the top's sign-off at 09:27 (2 h 49 min
before the stop, 3 h 20 min after the start again)::

    SIGNOFF PASS fse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fse_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- clocks failed only on the pending list ("nothing fails under the pending
  row fse_top:clocks: remove the row"). The port registers of ``clk`` lie
  within 42.7, 39.8 and 38.4 ps of the mean at SS, TT and FF (limit 50,
  ``g_bank[2].u_bank.delay_a[27]``, 0 of 275 over), and clock slew at TT
  is 53.7 ps (limit 60). The word gate's miss of top-26 is gone.
- slack failed on hold at FF, in both modes::

      fail hold/func/FF: -0.004601 ns (at least 0), scan_in[9] to u_gap_interpolator.rotor_outer_a[1]$_DFF_P_/SI; 2 of 16951 endpoints miss, by 0.005576 ns in all

  The capture register, the first flop of chain 9, is clocked 64 ps after
  the register that sign-off takes as the port budgets' reference. The
  flow's ECO sessions read the SDC before the SPEF, so their reference was
  chosen on zero wires; the third ECO read hold +6.4 ps or more on this
  path and left it. With the SPEF read first (commit 71bd0ac, after this
  run), a session of the third ECO on the same inputs reads hold -4.9 ps at
  FF and mends both endpoints with 11 hold buffers (+8.1 ps before its
  route). As a test outside ``make signoff``, in a scratch folder, that
  ECO's route (0 markers), the final stage and ``signoff run --only
  slack`` then ran on 71bd0ac's flow from top-27's second ECO onwards::

      PASS  slack        36 of 36 items passed, 98 s
      figures: period_ns=1 setup_slack_ns=0.026614 hold_slack_ns=0.008091

  The change is not laid out in a ``make signoff``.
- Setup +26.6 ps at SS, hold +4.4 ps at TT; 83.57 mW at TT; IR drop
  1.371% (VDD) and 0.784% (VSS); equivalence, crossings, gate-level
  simulation, the bench (16 of 16), coverage, mutants, routing, LVS and
  DRC on the windows drawn all pass.

===============================  ======================  ======================
check                            top-26                  top-27
===============================  ======================  ======================
setup SS / hold FF, sign-off     +5.9 / +8.2 ps          +26.6 / -4.6 ps
port registers, SS               56.9 ps (5 over)        42.7 ps (none over)
clock slew, TT                   59.7 ps                 53.7 ps
power, TT                        83.57 mW                83.57 mW
cells, cell area                 51,142, 7,467.7 um2     52,140, 7,540.2 um2
flat timing, setup SS / hold FF  +5.9 / +3.1 ps          +26.6 / -4.6 ps
floorplan, top                   pass                    pass
scan, four-state, sync-skew,     pass                    pass
latency, slices, SLVT
===============================  ======================  ======================

Flat timing misses on the same ``scan_in[9]`` path as sign-off. The
boundary comparison misses as in top-26: 658 of 3,811 tile pins differ
from flat timing by more than 5 ps at SS (worst ring 10's
``cfg_rdata[15]``, view 12.1 ps optimistic) and 180 of 3,819 at FF (worst
ring 1's ``cfg_rdata[18]``, view 14.9 ps pessimistic). ``make signoff``
ended at 09:36. The
figures that ``--record`` wrote are kept in
``runs/top-27/signoff_csv_against_release-1.1.diff`` and not committed to
``runs/signoff.csv``.
The routed top is ``runs/top-27/fse_top_route.png``.
