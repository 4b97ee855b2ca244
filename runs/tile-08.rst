tile-08: detailed routing stalled beside the input pins
======================================================

Detailed routing of the global routes of tile-07 ran for 4.4 hours on a
busy machine before it was stopped. The first four iterations, over the
whole tile, took most of the time and brought the markers from 8,319 to
683. After that the count fell slowly and then stayed::

    iteration   3     5     8     13    16    21    27    31    33
    markers     683   502   318   55    22    17    11    10    10

Every marker of the report after iteration 25 lies in one spot, x 123.5
to 127 um and y 11 to 20 um, beside the ``tin_data`` pins of the lowest
bits and next to ``clk`` and ``rst_n``::

    violation type: Short
        srcs: net:_03693_ net:tin_data[71]
        bbox = (125.7790, 17.6220) - (125.9870, 17.6400) on Layer M2
    violation type: Metal Spacing
        srcs: net:net1782 net:VSS
        bbox = (126.0380, 17.2560) - (126.1420, 17.2680) on Layer M4

The cells there fill more than the whole area. A 5.5 by 10 um box around
the spot holds 59 um2 of cells: 211 BUFx2, almost all hold buffers on the
inputs, 56 input registers, 19 taps and some of the window's logic. In
5 um columns the cell density of the global-routed tile was:

============  ======  ======  ======  ======
y (um)        110     115     120     125
============  ======  ======  ======  ======
0 to 10       61%     63%     76%     72%
10 to 20      64%     65%     95%     78%
20 to 30      63%     63%     87%     75%
============  ======  ======  ======  ======

1,182 of the 2,054 hold buffers stand within 10 um of the pin edge,
because the registers that they serve are placed right behind their pins.

Fix
---

* The clock tree stage pads every cell within 10 um of the pin edge by a
  site on each side when it legalizes the hold buffers, so that they
  spread westward. On the placement of tile-04 that took the worst
  column from 95% to 78 to 86%.
* Detailed routing stops after 20 iterations, and a repair stage pads
  the cells within 1.5 um of each remaining marker, legalizes them,
  removes the wires of every net on a cell that moved and routes those
  nets again.

The results of the rerun are in tile-09.
