tile-06: clock tree and the first timing with propagated clocks
================================================================

The clock tree stage builds the tree on the placed tile of tile-04 with
LVT buffers and M5 wire parasitics, then reads the SDC again with
``::clock_tree_built`` set, so that every port budget counts from the
mean clock arrival at the registers. Setup and hold are repaired only
after that, at both corners.

The first tree used the stock sink clusters and a hold margin of 15 ps.
Hold repair then inserted 3,596 buffers, mostly chains of seven to ten
BUFx2 on the data inputs, and legalization spread the placement by 14%
of its wirelength::

    [INFO RSZ-0032] Inserted 3596 hold buffers.
    legalized HPWL         153233.6 u
    delta HPWL                   14 %

The inputs carry a minimum delay of -40 ps from the mean arrival. At the
fast corner a BUFx2 gives about 10 ps, so the 40 ps, the 10 ps of hold
uncertainty, the derates and the margin took about nine buffers, which
give about 270 ps at the slow corner. That ate the input paths' setup
window::

    Startpoint: tin_data[103] (input port clocked by clk)
    Endpoint: u_window.in_nu_inner_q[15]$_DFF_P_
       ... ten BUFx2 from hold and input buffering ...
                                 -61.3   slack (VIOLATED)

The other failing group runs from ``rst_n`` to the enables of the clock
gates. A gate's clock pin sits 110 to 150 ps ahead of its registers, and
``rst_n`` arrives 650 ps after the mean, so about 120 ps remain for its
buffer tree, the enable gate and the gate's setup of 54 ps.

Fix
---

Three changes were tried against the same placement:

* a hold margin of 5 ps, the most that flat timing at the top is
  expected to lose against the tile alone;
* clusters of at most 20 sinks within 40 um, which put the worst gate's
  clock pin about 25 ps later (``g_stage_gate[1]`` at 123 ps against
  ``g_stage_gate[2]`` at 98 ps before);
* the platform's delay cells (HB1xp67 to HB4xp67) freed for hold repair.

The delay cells made setup worse (-51.5 ps against -26.7 ps with plain
buffers), because their delay grows more than a buffer's from the fast
to the slow corner. They stay barred. The flow keeps the margin of 5 ps
and the smaller clusters.

==============================  ===========  ===========  ===========
figure                          first tree   delay cells  kept
==============================  ===========  ===========  ===========
worst setup slack (SS)          -61.3 ps     -51.5 ps     -26.7 ps
total negative slack (SS)       -1.86 ns     -1.05 ns     -0.65 ns
worst hold slack (FF)           +13.7 ps     +3.7 ps      +3.7 ps
hold buffers                    3,596        \-           1,999
cells                           40,709       36,395       37,476
utilization                     64.8%        61.2%        61.7%
==============================  ===========  ===========  ===========

The mean clock arrival is 276 ps at SS and 162 ps at FF. Measured as
signoff does, midway between early and late arrival, every register lies
within -39 and +21 ps of the mean at SS and within -23 and +13 ps at FF,
so all of them stay inside the 50 ps that the port registers are allowed.

The remaining misses are the ``rst_n`` paths into the clock gates (worst
-26.7 ps at ``g_stage_gate[1]``) and a few hold-buffered data inputs (worst
-16.1 ps). Both were left to the repair after global routing.

The stage took 2.1 minutes on 8 threads. The slack is from placement
parasitics, so it is an estimate.
