tile-10: the reset register, and the hold buffers on the inputs
===============================================================

Commit 3090cdc registers the tile's reset behind its pin (``reset_n_q``),
which answers tile-09's only sign-off miss (setup -25.2 ps from ``rst_n``
into a clock-gate enable), and keeps tile-09's outline (130.140 x
65.070 um) so that the top's floorplan and the tile's abstract stay as
they were. The abstract written from this run is identical to the early
one, pin for pin.

The flow ran from synthesis to views in 30 min on eight threads, on a
faster machine than tile-09's. Detailed routing took 22.4 min and ended
clean::

    iteration   0       1      2      3    4   5   6   7   8
    markers     11,860  2,407  1,810  253  68  13  5   5   0

=====================  ==========  ==========  ==========  ===========
figure                 place       clock tree  global rt.  final
=====================  ==========  ==========  ==========  ===========
cells                  34,394      37,454      37,484      37,484
setup WNS, SS          +98.6 ps    -73.7 ps    +0.3 ps     -20.3 ps
setup TNS, SS                      -641.5 ps   0           -375.8 ps
hold WNS, SS / FF      -42.3 ps    +18.1 / 0   +22.1/+5.1  +17.1/+2.1
cell area              4,791.4     5,093.1     5,095.8     5,095.8 um2
=====================  ==========  ==========  ==========  ===========

The reset no longer appears among the worst paths. What is left are the
sweep inputs into the window's input registers, each behind a chain of
six or seven hold buffers::

    tin_data[78] -> u_window.in_nu_own_q[6]/D     -20.3 ps (SS setup)
    tin_data[64] -> u_window.in_a_outer_q[16]/D   -19.5 ps

After global routing these paths met setup by 0.3 to 1.6 ps, because the
hold repair may spend setup slack down to its setup margin, which was 0.
Detailed routing beside the pins then made them 20 ps slower at SS. At FF
the same paths hold 52.8 ps of hold slack after routing, so about three of
the buffers are not needed there::

    tin_data[78] hold at FF: data 237.5 ps, required 184.6 ps, slack +52.8 ps

Hold repair with a setup margin, tried and withdrawn
----------------------------------------------------

A second run (tile-11) gave the hold repair at the clock-tree and
global-route stages a setup margin of 25 ps (``-setup_margin 25`` on
``repair_timing -hold``), which the resizer uses to refuse a hold buffer
that would leave less setup slack than that. It changed nothing that
matters: the clock-tree stage inserted 2,389 hold buffers against 2,390,
and global routing ended at +0.4 ps against +0.3 ps. The buffers go in at
the clock-tree stage, where the placement estimate still shows these paths
far from their setup limit, so the margin does not bind, and the paths
lose their setup slack only at global and detailed routing. The run was
stopped in detailed routing and the change withdrawn.

The over-buffering comes from the input registers' clock against the
port budgets' reference register: at FF the registers behind
``g_stage_gate[0]`` are clocked 27 ps after the reference (169.8 against
142.7 ps), which the hold repair must cover, while at SS they are clocked
36.5 ps before it (243.5 against 280.0 ps), which costs setup. The tile's
setup miss on these inputs stays open in ``signoff/pending``.

This run's first sign-off was stopped when the bench's case data changed
(commit 0aa9000), and was run again on that commit.

Sign-off
--------

``signoff run signoff/fse_tile.toml --record`` on this run's database and
the bench data of commit 0aa9000 ended SIGNOFF OPEN with 25 checks passed
and one open, slack: setup -25.031 ps at SS (``tin_data[78]``), hold
+2.1 ps at FF, power 2.7121 mW. Gate-level simulation passed 24 of 24
cases, and the mutants, DRC, LVS, routing, IR drop and clock checks
passed. The project's own checks on this database: scan shift passed
(chains of 987, 988, 987 and 988 flops), the slice check passed (369
registers, worst offset 0.000 um) and the floorplan check passed (21 items).
