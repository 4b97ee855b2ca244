Top-26: the mended register crossing and a floorplan with free channels
=======================================================================

Top-26 lays out the top of the mended RTL (register crossing, design review
C1 and C2) on a floorplan that opens no rows in the channels between tiles,
with the AHB-Lite output buffers at the spine's west edge, and with the
supply connection of dont_touch cells fixed in the flow. ``make signoff``
started from an empty build folder on commit 3936afb at 19:43 UTC, the tile
on eight threads (run tile-17), the top's stages on six and its routes on
twelve. Nothing else large ran beside the top's routes.

The first ECO stopped with a Tcl error after 12 minutes (below). The stage
was mended on commit 6a028f1, and ``make signoff`` was started again at
22:31 in the same build folder. The stage stamps kept every stage before
the first ECO, whose inputs had not changed, so the layout from there on is
the one that an empty folder would give on 6a028f1, but this run is not one
uninterrupted ``make signoff`` from an empty folder.

Tile-17
-------

The tile took 57 minutes to its views and equals tile-16 netlist for
netlist (same RTL and flow). Its sign-off ran beside the top's layout on six
cores and passed (27 checks), in both starts.

Layout of the top
-----------------

The top's synthesis, placement, tree and global route took 38 minutes. A
trial of the same stages in a separate folder with tile-16's views ran an
hour ahead of the run and gave the same figures, stage for stage. The
floorplan check passes on the placed database of the trial: no cell stands
in a channel.

The tree and global route came out worse than top-25's. The top's
registers are clocked 12.6 ps earlier at SS after the tree, so the tile
branch took a fourth delay stage. The tree stage's hold repair placed 771
buffers (top-25: 315) and global routing's 631 (237), and the worst setup
path after global routing runs from ``u_sequencer.cmd_init`` to the bank
pad registers with its launch clock 109 ps after its capture clock. The
tiles left the SS window at global routing. The cause of the earlier
register tree was not traced. The extraction after detailed routing gave
setup +36.0 ps, and the first ECO brought the tiles back inside both
windows.

===========================================  =============================  =============================
stage                                        top-25 (f094c24)               top-26
===========================================  =============================  =============================
tree: tile branch                            3 delay stages, tiles -8.8 ps  4 delay stages, tiles +3.7 ps
                                             SS, +9.6 ps FF                 SS, +18.2 ps FF
tree: hold buffers                           315                            771
tree: setup at SS                            -0.5 ps                        -35.0 ps (u_sequencer.word_q[57],
                                                                            from cur_valid)
global route: hold buffers                   237                            631
global route: setup SS / hold FF             -4.2 / -6.4 ps                 -20.9 / -2.2 ps
global route: tiles at SS                    -9.1 to -8.1 ps                -18.8 to -3.8 ps (seven rings
                                                                            outside the window)
global route: cells, area                    50,329, 7,409.4 um2            51,016, 7,453.3 um2
detailed route                               60.4 min, peak 40.3 GB         51.9 min, peak 40.0 GB; markers
                                                                            15,850, 1,987, 1,330, 50, 0
extracted: setup SS / hold FF                +23.2 / -4.8 ps                +36.0 / -7.4 ps
first ECO: tiles after the balance, SS       -6.7 to +7.8 ps                -11.4 to +3.4 ps (a BUFx4 ahead
                                                                            of the register tree)
first ECO: tiles after the balance, FF       -0.2 to +10.6 ps               -3.9 to +26.5 ps
first ECO: edits                             7 clock nets, 46 data nets,    26 clock pins, the word gate's
                                             159 hold buffers               delay buffer, 60 data nets, 51
                                                                            hold buffers; 123 cells, 233
                                                                            nets to route
first ECO: port registers, SS / TT / FF      within 46.6 ps (after route)   -41.0 / -33.1 / -28.6 ps
first ECO: setup SS / hold FF before route   not kept here                  +43.6 / +8.0 ps
first ECO route                              49.3 min, markers 3,457 to 1   82.9 min in two sessions (the
                                                                            first stopped on DRT-1231 at
                                                                            u_regs.resp_rdata[30]/SI);
                                                                            markers 3,759 to 4
extracted after the first ECO route          setup +23.2 ps, hold -0.1 ps   setup -24.1 ps at SS
                                                                            (u_sequencer.rotor_phase[1]),
                                                                            hold +6.3 ps at FF
port registers after the first ECO route     within 46.6 ps                 +56.9 ps at SS at
                                                                            u_sequencer.word_q[55] (limit
                                                                            50), +49.7 TT, +45.6 FF
word-gate clock pins after the route         not read                       63.9 to 64.4 ps at SS at five
                                                                            of word_q[50..56]
second ECO                                   10 hold buffers, route 47.0    4 hold buffers, route 51.2 min
                                             min
third ECO                                    SLVT swaps only                38 SLVT swaps and one hold
                                                                            buffer, so its route ran
===========================================  =============================  =============================

The first ECO's crash
---------------------

::

    eco: net haddr[7]: 299.7 ps at 1 loads up to 137 um from haddr[7], ...
    Error: eco.tcl, 786 TypeError in method 'pin_direction', argument 1 of type 'Pin const *'

The data-slew step asks each slow net for its driver. For a net driven by
an input port the helper returned the timer's port object, and the
direction query takes only pins. No earlier top had a slow net driven by a
port. In this floorplan the AHB-Lite input buffers stand at the spine's
west edge, up to 137 um from ``haddr`` and the other inputs, so ``haddr[7]``
reached 299.7 ps at SS. The helper now returns the port's top-level pin,
and the ECO puts a buffer beside the port.

In the same stage the port-register step left the sequencer's word gate at
-59.5 ps at SS (limit 50), because a delay buffer at the gate's clock pin
would route its 111 um clock net again, and the ECO routes no clock net
longer than 20 um. The tile balance had put a BUFx4 ahead of the register
tree, which moved every register of the tree later except those of the
gate. Since a long clock net routed again comes back later, which moves an
early gate towards the mean, a gate beyond the 45 ps guard now takes its
buffer. In the second start the gate took a BUFx4 and every port register
lay within 41.0, 33.1 and 28.6 ps of the mean at SS, TT and FF.

The word gate after the first ECO's route
-----------------------------------------

The extraction of the first ECO's route reads::

    eco_hold: extracted, slow: setup -24.0 ps, hold 28.0 ps
    eco_hold: 278 port registers of clk: slow +57.1 ps at u_sequencer.word_q[55]$_DFFE_PP_/CLK, ...
    eco_hold: clock pin u_sequencer.word_q[55]$_DFFE_PP_/CLK: 64.4 ps at the slow corner

The first ECO had put the word gate's registers within 41.0 ps of the mean
with its BUFx4, measured on the old wires. The route took the 111 um clock
net into the gate again and the gate's registers came out up to 57 ps
late at SS, about 16 ps beyond what the ECO had measured. The later launch
costs setup on the paths that the gate's registers launch. The flow's
timer read -24.0 ps at ``u_sequencer.rotor_phase[1]`` here and -24.4 ps on
the final database, where sign-off and flat timing read +5.9 ps on the
worst path (``u_sequencer.word_q[55]`` to the gap interpolator). Why the
flow's reading is 30 ps lower was not traced. This is
design review F16 again, now on an early gate: the guard that the first
ECO lifted for it (6a028f1) let a long clock net be routed again, and the
error of the new wire was larger than the gate's lead. Neither later ECO
balances port registers, so the gate's lateness stands in the final
database.

The word gate's tree (the placed database of the trial) has the gate at
(183.8, 153.9) um, most of its 64 registers 50 um north of it, around
y = 200 to 209 um, and two leaf nets that reach south to y = 122 um
through wire buffers that repair inserted on the clock (``wire11193``,
``max_length11194``). The registers that stand apart are the ones with the
slowest clock edges (63.9 to 64.4 ps at SS). A lasting fix keeps the
gate's registers together, or gives the southern ones a gate of their own,
before the tree is built. It has not been tried.

Final database and sign-off
---------------------------

The third ECO swapped 38 cells to SLVT and added one hold buffer, so its
route ran (48.9 minutes, markers 747 to 0). The second ECO's route took
51.2 minutes (markers 678 to 0). The final
database has 51,142 cells and 7,467.7 um2 of cells. Its tile report puts
rings 10 and 9 at -17.9 and -17.0 ps at SS, outside the window of -15 to
+15 ps, and the FF range at -8.5 to +22.4 ps. The layout ended at 01:59
UTC and ``make signoff`` at 02:33 (2 h 40 min before the first ECO's stop,
4 h 2 min after the restart), with::

    SIGNOFF PASS fse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fse_top (not signed off): 26 passed; failed: grid, ir; open: clocks; ...
    signoff: 2 missed: fse_top boundary-compare

- grid and ir failed only on the pending list: "nothing fails under the
  pending row fse_top:grid: remove the row", and the same for ir. The
  supply pins of the dont_touch tile-branch and delay cells are connected
  now (c661814), and the grid and the drop analysis pass.
- clocks is open on one item, the port skew::

      fail port_skew/func/SS/clk: 0.056948 ns (at most 0.05), u_sequencer.word_q[55]$_DFFE_PP_/CLK at 0.6437, mean 0.5867; 5 of 275 port registers over

  Clock slew at TT passes, so the 57 ps trigger of the first ECO closed
  top-25's miss.
- Setup +5.9 ps at SS and hold +8.2 ps at FF; 83.57 mW at TT.
  Equivalence, crossings, gate-level simulation, the bench (16 of 16),
  coverage, mutants, routing, LVS and DRC on the windows drawn all pass on
  the mended RTL.

===============================  ======================  ======================
own check                        top-25                  top-26
===============================  ======================  ======================
flat timing, setup SS / hold FF  +23.2 / +3.1 ps         +5.9 / +3.1 ps
boundary comparison, pins over   773 at SS, 178 at FF    768 at SS, 188 at FF
5 ps                             (old SPEF reading)      (port coupling
                                                         grounded)
floorplan, top                   pass (check of f094c24  pass (restored check:
                                 that accepted the       no cell in a channel)
                                 channel rows)
scan shift, tile / top           pass / pass             pass / pass
four-state, sync-skew, latency   pass                    pass
SLVT share, tile / top           5.4% / 1.8%             5.4% / 2.4%
===============================  ======================  ======================

The boundary comparison's worst pins are ring 10's ``cfg_rdata[16]`` at SS
(view 9.1 ps optimistic) and ring 1's ``cfg_rdata[31]`` at FF (view
12.1 ps pessimistic), the terms that the README lists for the view. The
figures that ``--record`` wrote are kept in
``runs/top-26/signoff_csv_against_release-1.1.diff`` and not committed to
``runs/signoff.csv``. The routed top is ``runs/top-26/fse_top_route.png``:
the channels between the tiles hold no rows.
