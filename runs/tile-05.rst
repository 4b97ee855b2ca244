tile-05: strap pitch for the tile's drop limit
==============================================

The tile may drop at most 0.5% of its supply, fed over its M5 straps. A
static analysis ran on the placed tile of tile-04, with power from
propagated activity (0.2 on the inputs) at the slow corner, 109 mW. That
activity is pessimistic: the carry-save trees get activities well over one
toggle a cycle, and the worst cell drew 108 uW, 34 times the mean. The
signoff figure will come from the workload at the typical corner.

With straps every 10.8 um the voltage along a row ran from 17 mV below
the supply at a strap to 50 mV midway between two straps::

    27.84 0.0226 _42303_
    31.35 0.0509 _42407_
    38.10 0.0175 _42570_

so most of the drop lay in the 18 nm M1 and M2 rails, and it falls with
the square of the strap pitch.

Fix
---

The M5 pitch is now 2.7 um, close to the platform's block grid. Each
strap pair takes about 14% of the M5 tracks, and global routing of the
placed tile (a probe, not a flow stage) used 0.8% of M5 with no overflow
on any layer and a worst setup slack of +21.4 ps.

==========================  ===========  ===========
figure (same placement)     10.8 um      2.7 um
==========================  ===========  ===========
average drop, VDD           0.76%        0.09%
worst drop, VDD             8.08%        1.72%
M5 tracks left to signals   96%          86%
==========================  ===========  ===========

The 2.7 um grid was regenerated on the placement of tile-04 for the
comparison, then built by the flow.

The worst figure still lies over the limit. It sits at single cells with
the inflated activity, but it is not settled until signoff runs the power
and drop checks on the routed tile with the workload's activity. VSS was
not analysed separately after the change.
