top-17: two ECOs on top-16's routed database
=============================================

Build folder ``build/top``, top-16's routed and swapped database
(``5_3_swap``, commits f9cfe23 and 035cbb8), then the ECO stages of commit
3983cc4: ``make -o top-swap top-final`` on twelve routing threads. The
databases before the ECOs are top-16's; nothing upstream of the swap stage
ran again.

Why
---

Top-16's sign-off left three classes open: hold (-10.9 ps at FF), output
slew (17 spine pins up to 374.8 ps) and clocks (the word gate's port
registers 126.4 ps after the mean at SS; 71.5 ps of clock slew at TT). Its
ECO had repaired with the resizer on nets without parasitics (EST-0027) and
lost 82 ps of setup after its route, so it had been taken out of the chain.

The new ECO (``flow/top/eco.tcl``) reads the swap stage's extraction at
SS, TT and FF and makes only edits that it measures on that extraction,
one at a time:

1. clock pins over 64.5 ps at SS and 20 um or more from their net's driver
   get a BUFx8 halfway;
2. the gates of the port registers furthest from the mean move their clock
   pin past a delay buffer, or a tap past the tree buffer ahead of it, or
   get a delay buffer, until every port register lies within 35 ps of the
   mean of all registers at every corner;
3. a net with a data pin over 290 ps gets a BUFx6f beside its driver, or a
   repeater halfway to the slow loads;
4. a hold endpoint below 8 ps at any corner gets a BUFx2 beside its pin,
   while setup keeps 5 ps.

Its port-register figures on the extraction before any edit (SS +126.4,
TT +109.8, FF +99.3 ps) equal the sign-off run's of top-16.

First ECO
---------

::

    eco: clock net net11256: 74.5 ps at 1 registers 100 um from wire11261/Y, eco_223953 halfway
    eco: clock net net11250: 65.8 ps at 7 registers 76 um from wire11255/Y, eco_323954 halfway
    eco: u_sequencer.u_gate_word.u_icg/CLK moved ahead of gatedelay_36081_111275, now slow +94.3 ps
    eco: u_sequencer.u_gate_word.u_icg/CLK moved ahead of gatedelay_36081_011274, now slow +50.1 ps at u_sums.g_result[1].word_q[0]
    eco: clktap_19/A moved ahead of gatedelay_36081_111275, now slow -47.3 ps at u_sequencer.word_q[38]
    eco: u_sequencer.u_gate_word.u_icg: added ecodelay_423958 (BUFx3_ASAP7_75t_L), now slow +40.0 ps, typ +34.8 ps, fast +31.8 ps
    eco: 42 nets buffered for slew
    eco: 194 hold buffers added, 0 endpoints left
    eco: before the route, slow: setup 11.3 ps, hold 12.8 ps / typ: hold 9.6 ps / fast: hold 8.0 ps

The tree stage had hung the result gate of slot 1 on the word gate's
second delay buffer, so taking that buffer out of the word gate's path
moved it too; the tap was then moved on its own. The ECO route took 48.1 min
on twelve threads (markers 3,123, 1,171, 1,104, 6, 4, 4 over iterations 0
to 5) and left four M2 and M3 spacing markers to VSS, at the same places as
top-16's ECO route.

On the final stage's extraction of that route, setup was +10.9 ps and hold
-20.3 ps at FF (TNS -459.1 ps), and the word gate's port registers lay
+106.1 ps after the mean at SS, against the ECO's +40.0. The word gate's
clock pin and its new delay buffer had joined ``clkbuf_leaf_48_clk``'s net,
about 100 um across, and the router laid that whole net again: its load
went from 39.3 to 46.0 fF at SS and its slew from 63.7 to 78.8 ps, the new
branch to the word gate took 71.3 ps through its buffer where the ECO had
counted about 45, and ``u_sums.u_gate_stage1`` on the same net took 68.8 ps
at FF to its gated clock. Its registers then missed hold. A pin moved onto
a long net is no local edit: the whole net is routed again (design review
F16).

Second ECO: hold on the route's extraction
------------------------------------------

The route's database was extracted again (stage ``5_6_eco_extract``), and
``flow/top/eco_hold.tcl`` reported the classes and repaired hold only,
with BUFx2 cells beside the endpoints::

    eco_hold: extracted, slow: setup 10.9 ps, hold 30.7 ps / typ: hold 2.7 ps / fast: hold -20.3 ps
    eco_hold: 277 port registers of clk: slow +106.1 ps, typ +96.7 ps, fast +90.7 ps at u_sequencer.word_q[53]
    eco_hold: 5 register clock pins over 64.5 ps at the slow corner
    eco_hold: 0 data pins over 320 ps
    eco_hold: hold round 0: 197 endpoints below 8 ps
    eco_hold: 289 hold buffers added, 0 endpoints left
    eco_hold: before the route, slow: setup 10.9 ps, hold 33.7 ps / typ: hold 16.5 ps / fast: hold 8.0 ps

Its route (``5_8_eco_hold_route``, up to 20 iterations) took 50.4 min at a
peak of 40.6 GB and ended with no marker (1,086, 659, 658, 6, 3, 3, 0 over
iterations 0 to 6).

=====================  ==========  ==========  ==========  ==========
figure (flow)          top-16      first ECO,  after its   final
                       final       estimate    route
=====================  ==========  ==========  ==========  ==========
cells                  62,412      62,651      62,651      62,940
setup WNS, SS          +11.3 ps    +11.3 ps    +10.9 ps    +12.7 ps
hold WNS, SS/TT/FF     -12.3/-18.8 +12.8/+9.6  +30.7/+2.7  +33.2/--
                       /-22.0 ps   /+8.0 ps    /-20.3 ps   /+6.2 ps
port registers, SS     +126.4 ps   +40.0 ps    +106.1 ps   +106.1 ps
router markers         0           --          4           0
cell area              8,349.8     --          8,370.6     8,391.7 um2
=====================  ==========  ==========  ==========  ==========

The final database timed in the functional mode, one corner a session, on
the flow's extraction: setup +12.7 ps at SS; hold +30.1, +16.0 and +6.2 ps
at SS, TT and FF; no data pin over 320 ps at any corner; clock slew at TT
59.2 ps at most (``g_bank[0].u_bank.write_q[222]``, limit 60); port
registers +106.1, +96.7 and +90.7 ps after the mean at SS, TT and FF (limit
50), all 274 counted.

Sign-off
--------

``signoff run signoff/fse_top.toml --record -j 10`` on commit 4d4e79e,
whose pending list had dropped the hold and slew rows: SIGNOFF OPEN, 28
checks passed, open: clocks::

    fail port_skew/func/SS/clk: 0.1061 ns (at most 0.05), u_sequencer.word_q[53]$_DFFE_PP_/CLK at 0.7469, mean 0.6408; 9 of 274 port registers over
    fail port_skew/func/TT/clk: 0.096749 ns (at most 0.05), ...; 9 of 274 port registers over
    fail port_skew/func/FF/clk: 0.090712 ns (at most 0.05), ...; 9 of 274 port registers over

Setup +12.7 ps at SS, hold +6.2 ps at FF (+16.0 at TT, +33.2 at SS) in
both modes; electrical passes (no pin over 320 ps); clock slew 59.2 ps at
TT (limit 60); routing, LVS, DRC on the 387 of 1,935 windows that the run
drew, IR drop 1.38%, power 85.3 mW at TT (an estimate: tiles and SRAMs at
their stated figures), levels and the die-area goal (187,528.1 um2) pass.
The figures equal the flow's own per-corner timing of the final database.
The mutants check passed (30 of 30, 19 of 20 control, as before), but its
proof that the survivors differ at no used output was cut short: its
yosys process ended on signal 15 (``yosys exited with -15``) when a stray
synthesis run on the same machine was stopped by process name, so the
survivors were not tried for that, as the run's note says.

Against top-16, by class:

===================  =========================  ============================
class                top-16                     top-17
===================  =========================  ============================
setup, SS            +11.3 ps                   +12.7 ps
hold, FF             -10.9 ps, 28 endpoints     +6.2 ps
hold, TT             -1.6 ps                    +16.0 ps
output slew          17 pins, 374.8 ps          passes
clock slew, TT       71.5 ps, 8 pins            59.2 ps
port-register skew   126.4 ps, 96 of 274 over   106.1 ps, 9 of 274 over
routing              no marker                  no marker
flat timing          +11.3 / -23.6 ps           +12.7 / -4.9 ps
===================  =========================  ============================

Own checks on this database: the scan shift of all twelve chains passes
(SCAN PASS), the floorplan check and its self-test pass
(13 of 13), SLVT 3.4% (2,156 of 62,940 cells), and flat timing fails on
hold only: -4.9 ps at FF inside ring 6's tile, from
``u_lookup.nu_s8_q[9]`` into the scan input of ``update_valid_q[8]``.
The top delivers 149 ps of clock slew at TT to that tile's clk pin
(157 ps at SS, the worst of the twelve), which the tile's own sign-off,
with a sharper clock, did not see (+2.1 ps there).

Next
----

Top-18 rebuilds the top from its clock tree with the tree stage that
measures each gate delay buffer (design review F14), the ECO that moves
clock pins only on nets of 20 um or less (F16) and buffers tile clock pins
over 90 ps at SS. Its tree stage gave each of the six early gates one
buffer, the word gate from -41.3 to -4.9 ps.
