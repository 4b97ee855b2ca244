Release 1.0: make signoff with the release bars
===============================================

``SIGNOFF_RELEASE=1 make signoff`` ran in a clean working tree of commit
b3dcbaf, on 14 sign-off threads. The build folder held the databases of
tile-12 and top-18, and every flow stage found its inputs unchanged and
kept its output, the top's synthesis included: that stage had lost its
stamp in an interrupted run, was run again before the release, and wrote
a netlist byte for byte equal to the one the layout was built from. No
build from an empty folder was made for this release.

The script ran ``signoff run --release`` on each level, then ``make views``
and every check of the project's own (``scripts/signoff.sh``). Its first
start, on commit 8d40a93, passed ``--record`` together with ``--release``,
which signoff refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``); the record was then
written by top-18's own sign-off run, and the script now passes
``--release`` alone.

Results (``runs/release-1.0/``)::

    SIGNOFF PASS fse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  views
    MISS  flat-timing
    pass  scan-tile, scan-top, slices, floorplan-tile, floorplan-top,
          floorplan-top-selftest, four-state, latency, slvt-tile, slvt-top
    signoff: 1 missed: flat-timing

Both levels are signed off under the release bars: with ``--release`` no
item may stand open, and the pending list holds no sign-off row. The
``record`` check compared each level's main figures with
``runs/signoff.csv`` (16 items on the tile, and the top's record of
top-18's sign-off run).

The project's own flat timing (``scripts/flat_timing.sh``, both netlists
with the sign-off runs' parasitics) misses::

    flat_timing: setup_wns_slow_ps=-27.5 hold_wns_fast_ps=-1.1

Setup misses on two endpoints, ``u_config.address_q[2]`` of rings 3 and 2,
and hold on two, the scan inputs of ``update_valid_q[8]`` inside rings 11
and 2 (design review F18 and F19). It stands in ``signoff/pending``.

Own checks' figures: the top's twelve chains shift at 5,922 to 5,928 flops
(chains 0 to 7), 2,080 to 2,084 (8 to 10) and 106 (11); the tile's four at
987 and 988. SLVT share 5.4% in the tile and 1.7% in the top's own logic.
The floorplan check passes on both levels, and its self-test fails as it
should on 13 of 13 damaged copies. The slice check holds 369 registers in
9 buses on their sites.
