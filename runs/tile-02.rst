tile-02: slice columns from the initial placement
=================================================

The first placement took each register bus's column from the median of
its flops after the initial, quadratic placement only. With every pin on
the east edge, that step pulls all cells towards the pins, and all nine
buses got the same column::

    slices: *u_flux.east_flux_q[*, 41 bits at x 129.63 um
    slices: *u_flux.curl[*, 60 bits at x 129.63 um
    slices: *u_update.torque_out[*, 49 bits at x 129.63 um beside tout_data

The slices then stood side by side at the east edge, and the logic of the
flux and curl stages was placed around them, far from the window that
feeds it.

Fix
---

The first pass now runs the full wirelength-driven placement. The
columns then spread over the tile in the order of the pipeline::

    slices: *u_flux.east_flux_q[*, 41 bits at x 30.76 um
    slices: *u_flux.inner_flux_q[*, 41 bits at x 85.35 um
    slices: *u_flux.curl[*, 60 bits at x 74.76 um
    slices: *u_update.a_new_q[*, 24 bits at x 110.23 um
    slices: *u_update.a_out[*, 24 bits at x 126.88 um beside tout_data

==========================  ===========  ===========
figure                      tile-02      tile-03
==========================  ===========  ===========
slice columns               all at 129.6 30.8 to 128.4
worst setup slack (SS)      -186.9 ps    -129.1 ps
total negative slack        -384.7 ns    -226.8 ns
==========================  ===========  ===========

Both runs were dominated by the scan enable, which tile-04 treats. The
full first pass costs about 1.5 minutes of the 4.5 of global placement.
