Top-24: tile views with the derates and the data slew, FF window of tile14
==========================================================================

Release 1.1 stays the release: no run of this record went through
``make signoff``. Build folders (under the cache, none committed):
``build/tile14`` (commit 141e6dd, the tile of the windows below),
``build/tile14v`` (tile14's views written again by ``flow/tile/views.tcl``
as of commit f471839) and ``build/top24`` (the top flow of commit eae6e93
from synthesis, with ``build/tile14v``'s views). Six threads for the top's
stages, twelve for its routes.

Where the tile's views and flat timing part
-------------------------------------------

Top-23's record left the views up to 28 ps optimistic for setup into the
tiles, with the cause not found. Timed in the tile alone (tile15, SS, the
early case: 250 ps on the data pins, 35 ps on the clock), the setup arc of
``cfg_wdata[2]`` is exactly the data delay from the pin less the clock's
insertion at the capturing flop plus its setup: 205.26 - 255.72 + 19.94 =
-30.52 ps, as written. ``write_timing_model`` leaves the SDC's derates out
of every arc, and the top derates cell and net delays but no check arc.
Flat, the tile's data path takes the late derate and its clock the early
one: 0.05 x (205.26 + 255.72) = 23.0 ps of setup on that path, the arc
-7.5 ps instead of -30.5 ps. Eleven inputs lose 26 to 37 ps of setup to
the derates in the tile's own timing, of which about 12.6 ps is the
derate on the reference register's latency that their port delays count
from (``runs/top-24/tile15_derate_shares.txt``). Two more
differences were found:

- the data pins' slew. A check written at the bound (250 ps for setup, 2
  ps for hold) reads the slowest or sharpest pin for every pin; on tile14
  the same input's setup arc moves by 30 ps between 30 and 250 ps of slew;
- the SS and TT views kept the SDC's 10 fF port load in every
  clock-to-output arc besides the load axis (22 ps on ``tout_data[7]``).

``flow/tile/views.tcl`` now writes each check as a table over the data
pin's slew (2, 30, 80, 160 and 250 ps, one model a point), with the clock
at its bound, moves each table value by the derates' share of its input's
worst path at that slew (up to 27.1 ps at SS, 19.9 at TT, 15.8 at FF on
tile14), and takes the port load off at every corner. The same omission
was in the hand-off model of ``fse_top`` (``flow/views/timing.tcl``): its
check tables now carry the shares too, 19.2 to 42.6 ps at SS and 13.5 to
27.7 ps at FF on top-23's routed database.

``scripts/boundary_compare.sh`` on top-22's routed database with tile14's
netlist and extraction, old views against new
(``runs/top-24/top-22_boundary_compare_views.txt``, 880 s, 5.9 GB):

==========================================  ==================  ==================
figure                                      SS setup            FF hold
==========================================  ==================  ==================
pins over 5 ps, old views                   3,168               1,110
pins over 5 ps, new views                   789                 209
inputs, flat less view, new views           -5.2 to +2.2 ps     +2.5 to +12.1 ps
outputs, flat less view, new views          -14.6 to +12.0 ps   -5.4 to +13.5 ps
==========================================  ==================  ==================

Every data input now agrees within 5 ps at SS, where the views were 17 to
28 ps optimistic, and within 4.6 ps at FF except the scan inputs fed by
the next tile's scan output (+4.9 to +12.1 ps, the view pessimistic).
What is left over 5 ps is the outputs at SS (``tout_data`` a median of
+5.0 ps, the view pessimistic; ``cfg_rdata`` from -14.6 to +12.0 ps),
the tile-to-tile scan links at FF, and the scan ports timed to the top's
ports (+52 to +58 ps at SS, -36 to -29 ps at FF), where flat timing
counted the port budgets from a mean that takes in the tiles' registers.
The clock pin's slew explains little of the outputs' part: at SS
``tout_data[7]`` comes 4.2 ps later at 55 ps of clock slew than at 35 ps.
The comparison stays open (``signoff/pending``).

Two of the rest were read path by path on the same database (one session
at SS each). The largest output difference, ring 10's ``cfg_rdata[18]``
(-14.6 ps, the view optimistic), is a weak driver on a long wire: the
tile's BUFx2 output buffer drives 34.8 fF, 173 ps of slew at its pin.
Flat, the 94 ps of wire from the buffer to the read-back stage's
AO221 leaves 310 ps of slew there; through the view, which hands the top
one lumped load at the pin, the top's part of the wire takes 67 ps and
leaves 251 ps, and the AO221 is 6 ps faster. The merged parasitics are
not the cause: flat, the buffer sees the tile's wire and the top's
together (34.71 fF). A Liberty arc cannot carry that resistance, so such
a pin needs a stronger driver in the tile or a repeater beside it in the
top; neither was done, and the pin has 455 ps of setup. The flat port
reference of ``scripts/flat_reference.tcl`` placed the mean of the top's
own registers at 560.2 ps at SS (the sign-off's sessions: 559.7 ps), at
``g_bank[0].u_bank.read_cell[247]``, where the flat SDC's mean had been
611.0 ps (345.5 against 345.3 ps at FF). With it the comparison
(``runs/top-24/top-22_boundary_compare_flat_reference.txt``, 781 s) has
783 pins over 5 ps at SS and 193 at FF, and the port-timed scan pins
agree within 4.9 ps; what is left is the outputs and the scan links
above. ``scripts/flat_timing.sh`` with it has not been run on a signed-off
top, and was seen to fail on an SDC without ``at_mean_arrival``.

The offset windows
------------------

After the first ECO's balance the tiles came 14 ps later against the top's
registers at FF than at SS on top-22's trial and 21 ps later on top-23
(``runs/top-23.rst``), because each delay stage ahead of the register tree
moves the tiles about 1.7 times as much at SS as at FF. Windows centred at
0 ps at both corners cannot both be met; the FF window goes back to 0 to
+30 ps, which makes the tile's budgets tile14's. The SS window stays
centred: the tile's sweep inputs set its setup (+5.9 ps in tile15, its
outputs +58.9 ps or more), and a tile earlier at SS would take that setup.
Tile14 was built from the tile flow of commit 141e6dd, whose files differ
from today's only in the comment of that window, so tile14 stands for the
tile of this flow; its views were written again from its database.
Tile14: SIGNOFF PASS (28 checks), setup +6.1 ps, hold +3.1 ps, 38,077
cells, 3,016 hold buffers, 817 of them on the sweep inputs (tile15: 608).

The first ECO route and DRT-1231
--------------------------------

Top-23's first ECO route ended with 1,134 markers after a stop with
DRT-1231 and a retry inside the stopped session (``runs/top-23.rst``).
The retry began from the stopped route's half-routed state. It is replaced
by a new session from the ECO's database (``flow/top/eco_route.sh``): the
stopped session lists the pin, and the next one takes the wires off the
pin's net before it routes, so that the router analyses the pin's access
with the ECO's new nets. That pin had a stored access point, as had every
pin of a net with wires in top-23's ECO database (430 pins without one,
all on the ECO's own unrouted nets).

A fresh check of top-23's routed database in a box of 35 x 140 um
(``drt::check_drc``) reports the same 41 markers on the original route,
on the ECO's database and on the ECO route's result, none of them the
rail spacing that the ECO route itself reported there (95 markers). The
sign-off's routing check judges the final database; its count on such a
database has not been seen.

Top-24
------

Top-24 is the top flow from synthesis with tile14's new views and the
windows above.

=================================================  ====================  ====================
figure                                             top-23                top-24
=================================================  ====================  ====================
tiles at SS / FF, tree stage                       -12.7..-11.6 /        -9.1..-8.1 /
                                                   +7.1..+7.9 ps         +9.3..+10.2 ps
hold buffers at the tree stage                     341                   315
hold buffers at global routing                     269                   237
top's own cells, tree stage / global route         49,901 / 50,247       50,022 / 50,329
setup at SS / hold at FF, global route             -1.3 / +2.7 ps        -4.2 / -6.4 ps
tiles at SS / FF, global route                     (top-23 record)       -9.6..+3.2 /
                                                                         -4.5..+8.2 ps
=================================================  ====================  ====================

The one hold miss at global routing is an SRAM's ``ce_in`` (-6.4 ps at
FF), which the first ECO takes.

Detailed routing took 65.1 min on twelve threads (peak 39.3 GB) and left
no marker (15,931, 1,453, 43, 9, 9, 0). On its extraction setup was +23.2
ps at SS and hold -4.8 ps at FF; no SLVT swap was needed.

The first ECO (``runs/top-24/top-24_5_4_eco.txt``, 21.6 min)::

    tiles before the balance: slow +34.7 to +53.0 ps, fast +22.6 to +35.4 ps (windows: slow -15 15, fast 0 30)
    ecostage_711964 (BUFx4_ASAP7_75t_L) ahead of the register tree: ... slow +6.9 to +15.4 ps, fast +8.5 to +16.4 ps
    ecostage_1411971 (BUFx3_ASAP7_75t_L) ahead of the register tree: ... slow -8.9 to -0.4 ps, fast -0.3 to +7.7 ps
    tiles after the balance: slow -6.7 to +7.8 ps, fast -0.2 to +10.6 ps

Before the balance the routed tiles came about two thirds as late at FF as
at SS, as on top-22 and unlike top-23, so the stages that brought SS to
its centre left FF near the bottom of its window: the lowest tile lies
0.2 ps under tile14's FF window, on the ECO's own estimate. Over the three
routed runs the tiles have come at FF from -0.2 to +18.7 ps after the
balance, with a spread of 11 to 17 ps in each run. The FF window is now
-10 to +30 ps (commit 7dec128), which spans them all with about 10 ps to
spare, keeps tile14's minimum input delays and asks 10 ps more hold of
the tile's outputs than tile14's window; it needs a tile rebuild, which
this record did not run. The port registers ended within 46.0 ps of the
mean (limit 50) after a tap for ``u_regs.cfg_we[6]``, 159 hold buffers
took FF hold from -7.0 to +8.0 ps, and 209 cells new or moved left 400
nets to route again.

The first ECO's route (``runs/top-24/top-24_5_5_eco_route.txt``, 55.1 min,
peak 39.4 GB) met no pin without access and went 3,415, 1,168, 1,131, 8,
1, 1 markers, as top-18's did; the one left is an M3 spacing to VDD, which
the next route takes up. On its extraction FF hold was -0.0 ps against
+8.0 ps before the route, and the second ECO
(``runs/top-24/top-24_5_7_eco_hold.txt``) put in 10 hold buffers (19 nets
to route again). It also reports ``u_regs.cfg_we[5]``'s clock pin at
97.6 ps of slew at SS, on a net that the first ECO left because a buffer
would not narrow the port registers' spread; the TT limit is 60 ps, and
no later stage repairs a register clock pin, so this is a likely sign-off
miss of top-24.

The second ECO's route was killed by the kernel for want of memory 28
minutes in (1 iteration, 674 then 672 markers), at 38.4 GB, while the CI
run for this record (yosys and a tile placement, about 8 GB) ran beside
it; running CI beside a top route breaks the project's own rule that
nothing large runs beside the top's route. The route was started again
alone from the second ECO's database (same stage command, the stamp of
every earlier stage kept); its result is not in this record.
