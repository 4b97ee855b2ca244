tile-04: the scan enable timed at the functional clock
======================================================

In the flow the SDC leaves ``scan_en`` and ``test_mode`` free, so that
placement also sees the shift paths. Both inputs then carried the 650 ps
port budget at 1 GHz. The scan enable reaches all 3,949 SE pins, and
repair_design built a chain of sixteen BUFx24 repeaters along it::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_field.br_term1_q[10]$_SDFF_PN0_
     1    2.4   16.0    4.0  654.0 v scan_en (in)
     ...
     6   10.8   17.2   29.1 1098.7 v load_slew121/Y (BUFx24_ASAP7_75t_SL)
                24.9    6.7 1105.4 v u_field.br_term1_q[10]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
                            -186.9   slack (VIOLATED)

In tile-03 the 20 worst endpoints were all such paths, and no functional
path showed.

Fix
---

Both signoff modes hold the two inputs constant (0 in func, 1 in shift),
and they change only between shift and capture. In the flow alone they
are now timed over five cycles, the shift period, by a multicycle path
with its reason. Signoff never reads that branch of the SDC.

==========================  ===========  ===========
figure                      tile-03      tile-04
==========================  ===========  ===========
worst setup slack (SS)      -129.1 ps    +31.8 ps
total negative slack        -226.8 ns    0
worst register to register  not shown    +139.5 ps
worst hold slack (FF)       -42.3 ps     -42.4 ps
cells                       34,520       34,448
SLVT share                  4.5%         5.0%
==========================  ===========  ===========

After the fix the worst path runs from ``rst_n`` through its buffer tree
to the configuration registers (+31.8 ps). The synchronous reset is not
registered behind its pin, so its 650 ps budget leaves the tree about
320 ps. The worst register-to-register path starts at
``u_update.wneg_s7_q`` and ends at ``u_update.flux_sum_q[13]``, the
flux-linkage carry-save array (+139.5 ps). No path is limited by RTL
depth at placement.

The hold misses of about -42 ps are the input ports, whose -40 ps minimum
delay asks the tile to repair boundary hold. Placement runs with ideal
clocks and repairs no hold. That repair, and the slack after the clock
tree, are not checked yet.

The early signoff run on this database passed lock, placement (taps),
sdc, constrained and exceptions in both modes. The whole flow from RTL
took 8.8 minutes on 8 threads: synthesis 2.2, floorplan 0.4, grid 0.3,
global placement 4.5 and placement 1.3.
