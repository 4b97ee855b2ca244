top-09: first global route of the top, stopped
==============================================

Global routing started on the clock-tree database of top-08, with the
stage ``flow/top/global_route.tcl``: signals on M2 to M7, clocks on M4 to
M7, and a 20% capacity reduction on every layer on top of the straps.

Pin access and the first pass took about 8 min. The first pass left
overflow, and the router went on into its extra iterations at one to two
minutes each::

    M2  Horizontal  2003230  1543140  22.97%
    M5  Vertical    1866969  1382380  25.96%
    M7  Vertical    3580064  2732518  23.67%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration ITERATIONS/50

The run was stopped in the ninth iteration, after 19 min, at the end of
the session's machine time, so neither the overflow figure nor the
congestion map was written. The router reports nothing until the extra
iterations end, so the stage now caps them at 10
(``-congestion_iterations``) and then writes the map and the database.

Routing was not due yet in any case, because setup misses by 137 ps after
the tree (top-08). The next run should start from a tree built on the
routed tile's own views and from RTL that closes the top-07 misses. The
likely places for overflow are the spine, which carries every tile's 120
input and 160 output bits besides the 3,705 hold buffers of top-08, and
the channels beside the SRAM pin edges. Both need the congestion map to
be confirmed.

Not run: detailed routing, fill, the final database and GDS, the signoff
run and flat timing.
