Release 1.1: make signoff from an empty build folder
=====================================================

``SIGNOFF_RELEASE=1 make signoff`` ran in a fresh clone of commit 46297fc
whose ``build/`` was a link to an empty folder, on 14 sign-off threads.
The clone was brought to commit dfe2b13 during the top's route, before
the views were built; that commit changes only the run name in the
views' headers and files under ``runs/``, none of them a flow input.
It rebuilt both levels from the RTL: the tile (synthesis to its timing
views) and then the top (synthesis, floorplan, placement, clock tree,
routes and its three ECO stages with their routes, final stage and GDS),
at the pinned thread counts of ``flow/tile.mk`` and ``flow/top.mk``. It
then ran ``signoff run --release`` on each level, ``make views`` and every
check of the project's own (``scripts/signoff.sh``).

The layout took 4 h 42 min (the tile's GDS after 44 min, the top's after
another 3 h 58 min), and the sign-off runs, views and own checks 56 min
more.

The rebuild matches runs tile-12 and top-19, whose build folder was
signed off before. The final netlists of both levels are byte for byte
equal, and so are the extractions below their headers. The stage logs are
equal but for run times, folder names and Yosys's log hash, with one
exception: the tile's clock-tree stage reports one more instance mirrored
(9,354 against 9,353) and 0.1 um less wirelength in its legalization,
which left no trace in the tile's routed netlist, extraction or timing
views. The GDS files differ in 1,016 bytes (tile) and 1,116 bytes (top);
those differences were not examined.

Results (``runs/release-1.1/``)::

    SIGNOFF PASS fse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  views
    pass  flat-timing, scan-tile, scan-top, slices, floorplan-tile,
          floorplan-top, floorplan-top-selftest, four-state, latency,
          slvt-tile, slvt-top
    signoff: every level signed off and every own check passed

Both levels are signed off under the release bars, where no item may
stand open, and the ``record`` check compared each level's figures with
``runs/signoff.csv`` (the records of tile-12 and top-19). Every own check
passed: flat timing read setup +7.2 ps at SS and hold +1.5 ps at FF, and the scan shift simulation passed the
top's twelve chains and the tile's four.

The figures are top-19's and tile-12's: setup +7.2 ps at SS and hold
+9.1 ps at FF at the top, +7.4 ps and +2.1 ps in the tile, the top's port
registers within 39.4 ps of the mean clock arrival, clock slew 57.6 ps at
TT, IR drop 1.379%, 85.16 mW at TT. The top's DRC ran, as in every run,
on the 387 of 1,935 windows that the sign-off command draws.

CI on commit 1d05bb7 (``.ci/run`` in a fresh clone with an empty HOME)
passed 15 checks and failed none in 26.4 minutes, at low priority beside
this run's sign-off of the top on 14 threads; alone it had taken 6.1
minutes on commit 6ed70fb.

CI on commit 90ece81, run alone (``.ci/run`` in a fresh clone with an
empty HOME and no other job on the machine), passed 15 checks and failed
none in 6.5 minutes (387 s).
