tile-07: global routing beside the input pins
=============================================

Global routing of the tree of tile-06 did not converge. With the
platform's capacity reduction of 25% on M2 to M5, fifty extra iterations
left six overflowing edges and the stage stopped after 11 minutes::

    M2              207534        102568           49.42%             1 /  0 /  1
    M4              218015         59009           27.07%             1 /  0 /  5
    Total           902181        287548           31.87%             2 /  0 /  6
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in a strip 125 to 126.5 um from the west edge, between
y 5 and 12 um, beside the ``tin_data`` pins. The congestion report names
the ``tin_data`` nets, their input buffers and the hold buffers that
tile-06 put on them (the ``net3xxx`` and ``net4xxx`` names). The input
registers stand right behind their pins, so those chains of five to nine
buffers are placed in the same few rows, and their horizontal wires run on
M2 and M4 along the edge. The tile as a whole uses less than a third of
its tracks.

Fix
---

The capacity reduction is now 15% on every routing layer. The average use
stays far below the capacity, and the router's own estimate asked for
16%. Global routing then converged at once, in 20 seconds, and the stage
repaired timing on global-route parasitics.

==============================  ===========  ===========
figure                          25%          15%
==============================  ===========  ===========
overflowing edges               6            0
M2 use                          49.4%        45.0%
global route time               10 min       20 s
worst setup slack (SS)          \-           -21.5 ps
total negative slack (SS)       \-           -0.15 ns
worst hold slack (FF)           \-           +5.0 ps
cells                           \-           37,528
==============================  ===========  ===========

The 51 remaining setup misses are the ``rst_n`` paths into the clock
gates' enables (worst ``g_stage_gate[1]``, -21.5 ps). check_antennas found
no violation, since the ASAP7 technology LEF has no antenna rules. Detailed
routing started from this database, in the expectation that setup would gain on
extracted wires. The stage took 9.7 minutes, 3.5 of them in pin access.
