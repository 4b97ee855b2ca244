Top-30: make signoff from an empty build folder, with the bench's held-write tries
==================================================================================

Commit 1abd247 makes the top's bench cut a held write with ``hresetn``
at three delays instead of one (``tests/cases/README.rst``, "The
registers and resets runs"). Commit bde1b62 names runs tile-20 and
top-30 in the views. Neither changes an input of a layout stage. The
RTL, constraints and flow are those of top-29 (commit 708f8a1).

How it was run
--------------

``make signoff`` started at 09:58 UTC from an empty build folder on
commit 9542d78, whose layout inputs equal bde1b62's. 1abd247 and bde1b62
reached the working tree at 10:27, before the tile's sign-off
run (11:01) and long before the top's (15:20) and the own checks, which
read the bench and the views' names only then. The tile ran on eight
threads, the top's stages on six and its routes on twelve, with nothing
large beside the routes.

Tile-20
-------

The tile took 63 minutes to its latency figures (251.8 ps at SS,
150.8 ps at FF, as tile-19). Its final database reads setup +12.1 ps
at SS and hold +3.1 ps at FF, with 38,077 cells. Its sign-off run ended
SIGNOFF PASS, 27 checks, with tile-19's figures: setup +6.1 ps, hold
+3.1 ps, 2.731 mW (``runs/top-30/tile-20_signoff_fse_tile.txt``). The
figures it wrote to ``runs/signoff.csv`` equal those there.

Top-30 layout
-------------

The stages' readings below equal top-28's and top-29's, the route times
apart:

* ``4_cts``: 1,531 hold buffers. Global route: no overflow.
* First ECO: ``vt_swap: after, setup 23.6 ps, hold -12.1 ps``, with the
  clk budgets from ``g_bank[0].u_bank.radial_a[45]``, 0.3 ps from the
  mean.
* Second ECO, before its route: setup +26.6 ps at SS, hold +8.0 ps at
  FF.
* The four detailed routes took 49.9, 43.9, 41.0 and 39.4 minutes
  (peaks 40.1, 39.2, 40.0 and 40.3 GB) and ended with no marker.
* The trim, in 12 minutes, made top-29's two swaps and ended with the
  tiles at -2.9 to +11.1 ps at SS and -2.6 to +13.1 ps at FF
  (``runs/top-30/top-30_5_13_eco_trim.txt``).
* ``6_final``: setup +26.5 ps at SS, hold +8.0 ps at FF, 52,146 cells
  (637 SLVT), 7,540.7 um2 of cells. The routed picture that the run
  wrote equals ``runs/fse_top_route.png`` byte for byte.

The layout ended at 15:20 UTC, 5 h 22 min after the start.

Sign-off
--------

The top's sign-off run, from 15:20 to 15:50 UTC, ended SIGNOFF PASS on
29 checks with top-29's figures: setup +26.5 ps, hold +8.0 ps, 83.567 mW,
36,753 synthesis cells (``runs/top-30/top-30_signoff_fse_top.txt``). The
figures that it wrote to ``runs/signoff.csv`` equal those there. The own
checks that ``make signoff`` runs after it had not ended when this
record was written, so ``make signoff``'s own verdict is not recorded
here, and the job is not counted as signed off.
