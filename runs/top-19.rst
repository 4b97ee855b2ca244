Top-19: a third ECO at the tile pins, after release 1.0
=======================================================

Build folder ``build/top``; every stage up to the hold ECO's route is
top-18's (inputs unchanged). Top-18's final files are kept outside the
repository, and release 1.0 stays on them. The new stages come from commit
3740173 (``make -o top-synth top-final`` on six threads, twelve for the
route).

Why
---

Release 1.0's flat timing missed at the tile pins (design review F18 to
F20): setup -27.5 ps into rings 3 and 2 through configuration inputs with
up to 237 ps of slew, which the tile's view, with single input
constraints, does not see; and hold -1.1 and -0.6 ps inside rings 11 and
2, with 81 to 86 ps of clock slew at SS at their clk pins, where the tile's
own sign-off has a BUFx4. The first ECO's halfway buffers had left rings 0,
5 and 6 at 58 to 71 ps.

The tile pin ECO (``flow/top/eco_tile.tcl``, on the extraction of the hold
ECO's route)
--------------------------------------------------------------------------

::

    eco_tile: extracted, slow: setup 13.7 ps, hold 12.8 ps / fast: hold 8.4 ps
    eco_tile: 10 tile clock pins given a driver beside them (7 new BUFx8, 3 of the first ECO's moved)
    eco_tile: 159 cells swapped to SLVT for tile inputs (drivers of 52 tile inputs over 200 ps at SS)
    eco_tile: after the tile pin edits, slow: setup 7.2 ps, hold 4.9 ps / fast: hold 4.2 ps
    eco_tile: 19 hold buffers added, 0 endpoints left
    eco_tile: 29 cells new or moved, 57 nets to route again
    eco_tile: before the route, slow: setup 7.2 ps, hold 15.9 ps / typ: hold 13.7 ps / fast: hold 8.5 ps

The new clock buffers read 27.6 to 27.8 ps at their tile pins on the
session's estimate (their short nets have no parasitics yet); the moved
ones keep their old wires until the route, so their figures are not new.
Setup fell from 13.7 to 7.2 ps at SS when ring 3's clock pin took its new
buffer, still over the ECO's 5 ps setup margin. The SLVT swaps keep the
cells' outlines and pins, so their wires stay.

Route and final stage
---------------------

The route (``5_11_eco_tile_route``, twelve threads) ran iterations 0 to 4
(1,393, 515, 509, 1, 0 markers) and left none. The final stage reads, with
the flow's constraints::

    cells 62037, SLVT 1,235 (2.0%), cell area 8,319.7 um2
    setup_wns_slow_ps 7.2, hold_wns_slow_ps 15.9
    setup_wns_fast_ps 219.2, hold_wns_fast_ps 9.1

Checks on the final database, one session a corner, functional
constraints:

=======  ==========================  =====================  ===============  =============
corner   worst port register         clock pins over 60 ps  pins over 320    setup / hold
=======  ==========================  =====================  ===============  =============
SS       +31.8 ps (u_regs.hold)      1 (60.1 ps)            0                +7.2 / +15.9
TT       +32.6 ps (word_q[53])       0 (57.6 ps worst)      0                +151.8 / +19.7
FF       +39.4 ps (word_q[53])       0 (57.5 ps worst)      0                +223.9 / +9.1
=======  ==========================  =====================  ===============  =============

The tiles' clock pins now read 29.1 to 33.8 ps at SS, ring 10 45.7 ps (it
was under the 50 ps threshold and kept its leaf net); top-18 had 32.5 to
86.1 ps.

Flat timing (``scripts/flat_timing.sh`` on the flow's final netlist and
extraction with tile-12's sign-off netlist and parasitics) passes::

    flat_timing: setup_wns_slow_ps=7.2 hold_wns_fast_ps=1.5
    flat_timing: PASS

The worst setup path is now the top's own (``u_sums.stage2_first_q`` into
``u_sums.psi_sum_q[171]``, +7.2 ps, as in the top's timing); the worst hold
path lies inside ring 10 (``u_lookup.nu_s8_q[9]`` into the scan input of
``update_valid_q[8]``, +1.5 ps), the tile whose clock pin kept 45.7 ps.
The routed picture is ``runs/top-19/fse_top_route.png``.

Sign-off
--------

``signoff run signoff/fse_top.toml --record -j 12`` on commit 6ed70fb ends
(``runs/top-19/signoff_summary.txt``)::

    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +7.2 ps at SS, hold +9.1 ps at FF, 85.16 mW at TT; it wrote the
record in ``runs/signoff.csv``. Flat timing on its parasitics and those
of the tile's release run (``runs/top-19/flat_timing.txt``)::

    flat_timing: setup_wns_slow_ps=7.2 hold_wns_fast_ps=1.5
    flat_timing: PASS

``make signoff``
----------------

``make signoff`` on commit 46297fc, with the views naming run top-19
(dfe2b13), kept every flow stage of tile-12 and top-19 and ended
(``runs/top-19/make_signoff.txt``)::

    SIGNOFF PASS fse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level signed off and every own check passed

The top's figures equal those of its first sign-off run above, and the
record in ``runs/signoff.csv`` came out unchanged. Flat timing read setup
+7.2 ps and hold +1.5 ps again, and the scan shift simulation passed all
twelve chains of the top and the tile's four. Release 1.1 rebuilt this
design from an empty build folder (``runs/release-1.1.rst``).

Rerun of the ECO chain on shared procedures
-------------------------------------------

The three ECO stages of the top had been written as three files that
repeated each other's procedures, and each ECO route and extraction had its
own copy of one script. They now share ``flow/top/eco_common.tcl`` (opening
with parasitics, the state before the edits, buffer insertion and removal,
clock arrivals, port registers, hold repair, placement of new cells and
reroute), and every ECO route and extraction runs one parameterized script
(``flow/top/eco_route.tcl``, ``flow/top/eco_extract.tcl``). Their commands
and order did not change. The ECO logs lose two lines that were printed
twice.

``make signoff`` then ran on commit c195be8 with top-19's build folder. The
stages up to the SLVT swaps were kept, and every ECO stage and ECO route
ran again, since their scripts changed:

==========================  ===========  ========================================
stage                       time         output against top-19's
==========================  ===========  ========================================
5_4_eco                     1.4 min      database equal byte for byte
5_5_eco_route (12 threads)  46.8 min     database equal byte for byte
5_6_eco_extract             0.5 min      SPEF equal below its header
5_7_eco_hold                1.2 min      database equal byte for byte
5_8_eco_hold_route          45.1 min     database equal byte for byte
5_9_eco_extract             0.5 min      SPEF equal below its header
5_10_eco_tile               1.3 min      database equal byte for byte
5_11_eco_tile_route         43.9 min     database equal byte for byte
==========================  ===========  ========================================

The final stage and the GDS therefore kept their stamps, and the sign-off
runs read top-19's final database again.

The run took 194 min on 14 sign-off threads and ended as before
(``runs/top-19/make_signoff_eco_common.txt``)::

    SIGNOFF PASS fse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: setup_wns_slow_ps=7.2 hold_wns_fast_ps=1.5
    signoff: every level signed off and every own check passed

The views and every own check passed. The figures are top-19's, since the
databases are the same.
