top-04: strap pitches for the top's drop limit
==============================================

The top may drop 1.5% of its supply (10.5 mV at 0.7 V). The
static drop was estimated on the placed top of top-03 with OpenROAD's own analysis
(analyze_power_grid), rebuilding only the grid in the session. The loads
were assumptions, not signoff's figures:

* each tile 100 mW, the tile flow's estimate at the slow corner with
  propagated activity, which it calls pessimistic; the twelve tiles draw
  1.2 W of the 1.27 W total;
* each SRAM 2.5 mW, as the specification takes it;
* the top's own cells from propagated activity (0.2 on the inputs), 83 mW;
* bumps of 16 um at 40 um pitch as the analysis places them, and M8 and M9
  at 8.4 and 8.9 mohm/um, since the platform gives them no resistance.

The analysis takes each tile's current at a single node, and nearly all of
the worst drop was at the tiles::

    g_ring\[11\].u_tile,VDD,M1,319.8660,388.0230,0.659202
    _41423_,VDD,M1,208.3590,41.0400,0.678414

With the tiles at 1 mW the tile nodes dropped 0.4 mV, so the drop lies in
the top's straps to the tiles, not in the supply bumps. The worst standard
cell sat in the dense sums logic south of the banks, between M5 straps
5.4 um apart.

==============================  ============  ================
grid (pitch in um)              worst node    worst std cell
==============================  ============  ================
M5 5.4, M6 5.4, M7 10.8, M9 10  5.83%         3.09% (21.6 mV)
M5 2.7                          5.83%         1.82% (12.7 mV)
M5 2.7, M6 2.7                  4.16%         \-
M5 2.7, M6 2.7, M7 5.4          3.47%         1.24% (8.6 mV)
and M8, M9 6.4                  3.34%         1.19% (8.3 mV)
==============================  ============  ================

The grid now has M5 straps every 2.7 um in the spine, M6 every 2.7 um and
M7 every 5.4 um, and keeps M8 and M9 at 10 um, where a denser mesh gained
little. The M6 and M7 straps now take about a fifth of each layer from the
top's signal routing.

This does not meet 1.5% at the tiles if each tile really draws 100 mW: the
drop scales with the tile's current, so it needs about 45 mW a tile or a
denser grid still. The figure that counts is signoff's, from the workload
at the typical corner with the tile's own power, which this estimate does
not give. The open items are the tile's workload power, how signoff spreads
a block's current over its pins, and the routing cost of the straps.
