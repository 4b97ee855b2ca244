tile-01: first synthesis of the tile and its outline
====================================================

The committed tile RTL was synthesized flat with the settings that met
1 GHz on ASAP7 at this size: no adder map, ``-noabc`` for the coarse
pass, LVT then SLVT, worst-case libraries. Flops were mapped to DFFHQN
with DFFHQx4 barred, and every one of them found its SDFH twin in the
floorplan stage.

======================  ===========  =====================
figure                  plan         synthesis
======================  ===========  =====================
cells                   26,000       35,219
flops                   \-           3,949 (and 61 ICGx1)
cell area               \-           4,513.7 um2
SLVT cells              at most 25%  3,217 (9.1%)
scan netlist area       \-           4,801.6 um2
======================  ===========  =====================

The cell count is 35% over the estimate. The window, lookup and update
pipelines hold the flops (the torque term alone is carried through seven
49-bit registers), and the carry-save multipliers give about 10,000 XOR,
XNOR and majority cells. It stays within the signoff size bar of 1.5
times the planned cells.

The outline follows from the scan netlist at 58% and 2:1::

    floorplan: scan netlist 4801.6 um2, die 130.140 x 65.070 um, core 129.060 x 63.990 um, utilization 58.14%
    floorplan: 375 pins on the east edge at 0.144 um, from y 5.628 to 59.484 um

The tile is therefore 130.14 x 65.07 um, not the planned 118 x 59 um, and
the top's die height follows from it. The 375 pins fit on the east edge
at three M4 tracks each.

Synthesis took 3.6 minutes, 88% of it in ABC.
