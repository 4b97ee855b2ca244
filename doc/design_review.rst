Design review
=============

The plan was reviewed against the requirements before design work, in
three passes: ordinary operation, limits and
mode changes, and the budgets. A second review of the plan later added the
cases marked S, and a review of the wider spine of top-13, with the flow
changes that came with it, added the cases marked F; F6 to F13 come from
the route and sign-off of top-15, F14 and F15 from top-16, F16 and F17 from top-17, F18 to F20
from top-18, F21 from top-27 and F22 from top-28. A review of the plan for clock balance at the tile boundary
added the cases marked B, and a review of the register crossing after
release 1.1 the cases marked C. Each row gives the failing case, the fix now in
:doc:`plan` and :doc:`interface`, and the test or run that covers it. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Angle 0x0700 (k = 3, w = 0.5). Rotor gap cell 0 needs stator sectors 3 and 4. With the stator a cycle
       behind, sector 4 arrives two beats after the rotor word that triggers the update.
     - high
     - Both sides sweep in step. Radial data of sector s arrive with the word of s+1.
     - ``angle``, compared with the model over several substeps
   * - R2
     - Rotor cell 127 needs the old stator start sector, which was read first and rewritten L cycles later.
       Seen at angle 0xFFFF.
     - high
     - The interpolator keeps the old gap-ring A of each side's start sector.
     - ``wrap`` (angles 0xFFFF, 0xFE00, k = 127)
   * - R3
     - A wire stage on two rows only gives those rings another L. The word is written only when all four rings
       are back, so a write meets a read of the same SRAM. A single stage also makes L even.
     - high
     - No per-row stage. Stages only in out-and-back pairs to all rows of a bank. L odd and equal in every bank.
     - Sequencer and bank assertions in every bench run; the latency script
   * - R4
     - An iron cell of the gap ring with nu near 1/1000 makes a field formed inside the cell about 1000 times the
       gap value, so torque would be taken in iron.
     - high
     - The torque term is the product of the full-width gap-face difference at nu = 1.0 and the full-width
       angular difference.
     - Model self-check with a known gap field; ``torque_iron``
   * - R5
     - The flux-linkage term is a 24 by 23 bit multiply with no stage before the output register.
     - medium
     - Two stages for the term, counted in L.
     - Tile timing at placement; the latency script
   * - R6
     - ia = -32768 on a negatively wound sector gives +32768, which wraps in 16 bits. A right shift of the
       current drops bits before the rounding.
     - medium
     - The top passes the current unchanged. The tile applies sign and shift at full width.
     - ``negcurrent``
   * - R7
     - rst_n alone after an INIT write clears the clk end's toggles while the request stays set, and the held
       command is replayed. hresetn alone makes the clk end perform an access nobody issued.
     - high
     - Both ends of the crossing are reset by either reset through synchronizers. ERROR until the clk end is out
       of reset.
     - ``resets``: each reset alone in mid-traffic, an access in the first cycle after each reset
   * - R8
     - The substep count's clock gate opens only on a write, so with rst_n held the register never takes its
       reset value.
     - high
     - Every clock gate is also enabled while its domain's synchronized reset is asserted.
     - Four-state simulation; ``registers`` reads every reset value
   * - R9
     - A substep count written during substep five ends the step early or with empty sums. A B-H table reload
       runs over three substeps.
     - high
     - Configuration writes wait until the engine is between steps. Count and angle are latched at step start.
     - ``config_hold``
   * - R10
     - Br = Bt = -2048 gives b2 = 2^23, whose index bits are zero, so the most saturated cell gets the first
       segment.
     - medium
     - b2 is formed from the rounded fields and clamps to the last segment.
     - ``saturate``; model self-check
   * - R11
     - Spine and row registers add about 5,700 flops to the top, and SRAM input hold at FF needs several
       buffers on each of 2,112 pins.
     - medium
     - No spine registers. SRAM clocks tapped about 50 ps early. Tile terms summed from the tiles' own output
       registers.
     - Cell count at the first synthesis; SRAM pin hold at FF
   * - R12
     - Across the tile boundary data arrives about 32 ps after the clock at FF. Model errors of 5 to 40 ps
       between the levels give hold misses on thousands of nets.
     - medium
     - Tile port budgets with minimum delays of about 40 ps. The top's tree is balanced to the routed tile's
       latency at each corner.
     - Flat timing across the hierarchy at FF
   * - R13
     - Eight 59 um tiles with seven 10 um channels need 542 um against a planned 525 um die.
     - medium
     - 5 um channels. Die height derived from the tile's scan-netlist outline.
     - The floorplan check in CI
   * - S1
     - A stator tile cannot know its sector. At k = 5 it applies mask bit 0 to sector 5, so slots and teeth
       take each other's nu and currents take wrong signs. Correct only at k = 0.
     - high
     - A 7-bit ``tin_start`` port, valid with ``tin_first``, loads the tile's sector count. The top drives 0 on
       the rotor side and k on the stator side.
     - ``stress`` (random masks per ring that do not repeat every 64 sectors, at several angles)
   * - S2
     - The same a + w(b - a) for both gap directions. At angle 0 stator cell 10 takes rotor sector 9 instead of
       10. A model written from the same text hides it.
     - high
     - Mirrored formulas: rotor cell s from S[s+k] towards S[s+k+1], stator cell x from R[x-k] towards R[x-k-1].
     - Model self-check with a rotated known field; ``angle``
   * - S3
     - The rotor gap interpolation had one cycle, with its wire, because stator sector s+k+1 reaches the read
       register with rotor word s+1.
     - medium
     - Two delay stages on the own words in every bank, the interpolator in three cycles. L = 17, substep 147.
     - Top timing at placement; the latency script; ``workload`` substep figure
   * - S4
     - An AHB write in the first cycle after hresetn rises is acknowledged while the port is still in its
       synchronized reset, and lost.
     - high
     - The address phase is captured during the reset's release, and its data phase waits with hreadyout low
       until the synchronized reset ends.
     - ``resets``: write in the first cycle after hresetn, then read back
   * - S5
     - Each of a table's 32 writes waits separately, so steps run between them on a partly written table.
     - high
     - CTRL.HOLD stops new steps after the one in flight until software clears it. STATUS.HOLD_ACTIVE shows it.
     - ``config_hold``
   * - S6
     - A balanced tree puts the stream registers about 480 ps after the clock pin, leaving little of the output
       budget.
     - medium
     - No change. Port budgets count from the mean clock arrival at the port registers, which the chip's tree
       meets, and those registers are held within 30 ps of that mean. The integration notes state it.
     - Sign-off port budgets and port skew at both levels
   * - F1
     - The AHB-Lite port buffers were made strong for about 140 um of M6 across a rotor tile, but top-12 routed
       72 of the 97 AHB-Lite nets over 60 um on M2 to M4 along the channels between tile rows (hrdata[3] 133 um
       on M2). There a BUFx12f still leaves 400 to 450 ps of slew at SS against 320 ps, and the inputs, driven
       by the specified BUFx4, cannot be helped by any cell.
     - high
     - M2 to M5 are closed west of the spine at global routing, so the AHB-Lite wires cross the tiles on M6.
     - Sign-off electrical check of top-15: 25 pins over 320 ps, worst 390.6 ps at hrdata[14] (top-12: 127 pins,
       586 ps); open in the pending list
   * - F2
     - The IR-drop feed points were generated for the 390 um die. On the 440 um die no point lies east of
       x = 360 um, so the outer stator column is fed from one side and the drop figure does not describe the
       block.
     - medium
     - The feed points are generated again from the new floorplan and committed with it.
     - Sign-off ir check of top-15: passes, fed at the 55 VDD and 110 VSS points of the new die
   * - F3
     - The clock slew miss behind the sequencer's word gate (103 ps at TT against 60 ps, top-12) lies at a
       BUFx12 leaf of the gate's own tree. Delay buffers ahead of the gate do not change it.
     - low
     - None in the flow yet. Top-12's leaf sat in the crowded spine, and the route of top-13 is read first.
     - Sign-off clocks check of top-15: the worst clock slew at TT is now 152.8 ps at u_regs.cfg_we[5] (28 pins
       over 60 ps); open in the pending list
   * - F4
     - The ECO stage still moves ``u_sums.stage2_first_q`` early and delays ``u_sums.g_result[1]``'s gate by a
       fixed buffer, both tuned on top-11's tree. On a tree that the clock-tree stage has already balanced,
       that gate would be delayed twice.
     - low
     - An ECO on top-13 is run with both settings empty, unless its own timing calls for them.
     - Top-15 used no ECO round: its swap stage changes threshold flavours only and edits no clock
   * - F5
     - The integration notes still give the 390 um die, and no document gives the reason for the spine's width.
     - low
     - The integration notes give the new die and the reason for the 170 um spine.
     - This document and the integration notes
   * - F6
     - Each even SRAM abuts the odd one below it. Its first read-data pin (rd_out[0]) lies 48 nm above its lower
       edge, and the odd SRAM's M4 obstruction ends at that edge, where the spacing table asks 72 nm between
       wide and minimum-width M4. The router left these four markers after 23 iterations in top-13 and top-15.
     - high
     - The floorplan stands the stacked SRAMs 96 nm apart (two M4 tracks), and the floorplan check holds them at
       least 72 nm apart. The RTL and the tile are not affected.
     - Floorplan check: fails on top-15's abutted database and on its ``sram_abut`` self-test copy. Top-16
       routed with no marker
   * - F7
     - The port registers of ``clk`` must lie within 50 ps of the mean clock arrival. The tree stage delayed
       early gates only, so the four result gates' registers stayed 52 ps late after the tree and 76 ps late at
       sign-off in top-15.
     - high
     - Gates of eight registers or more that lie over 15 ps late are fed through a buffer of their own from an
       earlier net of the ungated tree, chosen and measured as the SRAM taps are.
     - Clock-tree gate report of top-16 (14 gates fed early, all within 25 ps after). The sign-off clocks
       check of top-16 no longer names the result registers, and fails on the word gate (F14)
   * - F8
     - The tree's own long-wire repair left a buffer driving two registers 117 um apart (``u_regs.cfg_we[5]``),
       152.8 ps of clock slew at TT against 60 ps in top-15.
     - medium
     - Clock wires are split at 100 um right after the tree is built, before any branch is measured. Splitting
       at 50 um moved whole branches by 60 ps (first try of top-16).
     - Sign-off clocks check of top-16: 71.5 ps at TT on 8 pins, down from 152.8 ps on 28; open
   * - F9
     - A tile read selected one of twelve tiles' words across the die into the answer register in one cycle:
       -4.7 ps at sign-off in top-15 with every cell already SLVT.
     - high
     - Each tile column's read word is registered beside its tiles, and a tile read waits one cycle more.
     - Bench ``registers`` run (tile reads); sign-off setup of top-16 passes (+11.3 ps)
   * - F10
     - The tile's fast timing view was up to 18.9 ps optimistic for hold on tile outputs. The model kept only the
       latest clock-to-output arrival, and the tile's 10 fF port load counted twice. Flat timing found -11.5 ps
       into bank 2 where the view passed with +6.4 ps.
     - high
     - The fast view is written without the port load and with each clock-to-output arc moved to the earliest
       arrival. It is 1.4 to 31.1 ps more pessimistic than the flat netlist on every tile-output endpoint.
     - The view stage stops if it moves fewer tables than it measured. With the new view, top-16's sign-off
       shows the bank 2 paths (-10.9 ps at FF), and flat timing no longer misses on them
   * - F11
     - Routing took about 16 ps of hold from every path in top-15 (+9.6 ps at global routing, -6.5 ps at
       sign-off), and the flow had no step after routing that adds buffers.
     - high
     - A hold margin of 20 ps before routing, and a setup and hold ECO on the routed top with its incremental
       route.
     - Sign-off hold of top-16: -10.9 ps at FF on 28 endpoints; open. The ECO is out of the chain (F15)
   * - F12
     - The AHB-Lite read data leave from the west edge over about 140 um of M6 across a rotor tile with no place
       for a repeater: 390.6 ps of slew at SS in top-15, against 320 ps.
     - medium
     - Each output buffer (BUFx12f) stands at the spine's west edge level with its pin and is fixed, so that it
       alone drives about 137 um of M6 straight west, and its net to the pin is dont_touch, so that hold and
       slew repair cannot put a BUFx2 on that wire. Estimate at SS: 73 ps at the pin, 127 ps with the wire's
       capacitance doubled for coupling. The channels stay plain.
     - Floorplan check (no cell in a channel), and sign-off's electrical check of top-27 and top-28 (no pin over
       its slew limit)
   * - F13
     - The stator scan chains left their column at ring 11's north tile, 400 um from the ``scan_out`` pins, and
       missed the output budget by 30.3 ps in flat timing.
     - medium
     - The stator chains run from ring 11 down to ring 6, so that both columns' chains end at their south tile.
     - Scan shift simulation of all twelve chains (SCAN PASS) and flat setup of top-16 (+11.3 ps)
   * - F14
     - The tree stage gave an early gate one delay buffer for each 20 ps of its lead, a figure measured on
       top-12. The sequencer's word gate took two buffers for 41 ps, read +40.5 ps after them in the stage's own
       estimate and 126.4 ps late at sign-off, so the current-word port registers broke the 50 ps spread and
       their input hold needed buffers.
     - high
     - The tree stage measures each delay buffer on the placement estimate as it goes in, stops once the gate lies
       within 25 ps of the mean, and takes out a buffer that leaves the gate further from the mean; no late gate
       is fed from a gate's own delay buffers. Each early gate then took one buffer (the word gate -41.3 to
       -4.9 ps on the estimate). The word gate itself gets none: its far registers route about 37 ps later than
       the estimate puts them (top-16: +89.7 ps on the placement estimate of its global-route database, +126.4
       ps signed off), and on top-16's extraction its registers spanned -47.3 to under +50.1 ps without delay
       buffers. That span is nearly the whole 100 ps window, so the gate's own tree is the open part. Top-17's
       ECO, which took the buffers out of the word gate's path on top-16's routed database, is F16.
     - Tree-stage reports of top-18 (4_cts_gates.rpt; on its clock-tree database the worst port register,
       ``u_sequencer.word_q[38]``, lies 50.4 ps ahead of the mean on the placement estimate); top-18's routed
       extraction puts every port register within 38.4 ps of the mean at every corner, and its sign-off passes
       the clocks check: 33.8, 31.1 and 38.5 ps at SS, TT and FF, none of 274 over (runs/top-18.rst)
   * - F15
     - The routed ECO repaired hold on nets that had no parasitics (EST-0027, wire-load models) and placed its
       hold buffers as if free of wire. After its route, setup fell from +11.3 to -71.2 ps on the current-word
       inputs, and four spacing markers stayed.
     - high
     - The ECO makes only its own edits, each measured on the routed extraction at SS, TT and FF: hold buffers
       beside the endpoints' pins, slew buffers beside the driver or halfway, clock buffers halfway to slow clock
       pins. A second hold ECO runs on the extraction of the first one's route, and its route may run to 20
       iterations, which cleared the markers.
     - Top-17: setup +12.7 ps and hold +6.2 ps at FF on the flow's extraction, no data pin over 320 ps, no
       router marker; its sign-off (runs/top-17.rst)
   * - F16
     - Top-17's ECO moved the word gate's clock pin past its two delay buffers onto their leaf net, about 100 um
       across, and added one measured delay buffer. The router laid the whole leaf net again with 7 to 12 fF more
       wire than the extraction had shown: the word gate came out +106.1 ps after the mean at SS instead of the
       estimated +40.0, and ``u_sums.u_gate_stage1`` on the same net lost hold (-20.3 ps at FF).
     - high
     - A net whose pins change is routed again as a whole, so the ECO moves clock pins only between nets of at
       most 20 um. The word gate's lead is now set at the tree stage (F14).
     - First ECO and final stage of top-17 (runs/top-17.rst); the clocks row of the pending list
   * - F17
     - The word gate's own tree spans nearly the 100 ps window. On top-17's routed top, 55 of its 64 registers sit
       at y = 197 to 218 um and nine (``word_q[48]`` to ``word_q[56]``) at y = 80 to 83 um, about 120 um south,
       behind two wire buffers of the 100 um clock-wire split; those nine arrive 45 to 79 ps after the rest at
       SS.
     - medium
     - The placement stage gives the nine registers a clone of the word gate beside them, on the same clock,
       enable and test enable (``TOP_GATE_SPLIT``), so that the tree reaches each group from its own gate. After
       top-27's tree the gate's 55 registers lie -18.8 ps and the clone's nine -24.2 ps from the mean at SS.
     - The tree stage's gate report and the first ECO's port registers of top-27 (runs/top-27.rst); top-27's
       clocks check
   * - F18
     - Flat timing of top-18 missed setup by 27.5 ps at SS on ``u_regs.cfg_addr[2]`` into the configuration
       registers of rings 3 and 2, where the top's own timing through the tile's view read +13.7 ps. The
       configuration broadcast reaches the tile pins with up to 235 ps of slew (within the 320 ps limit), the
       view's input constraints are single values measured with a BUFx4 at the pin, and in the flat netlist the
       first of the tile's buffers behind the pin took 67.6 ps instead of about 22 ps.
     - medium
     - The tile pin ECO stage (``flow/top/eco_tile.tcl``) makes the buffers and inverters that drive a tile
       input over 200 ps at SS SLVT. The lasting fix is a tile view whose input constraints follow the input
       slew, or a top that holds tile inputs near the view's slew.
     - ``scripts/flat_timing.sh`` on top-18 (runs/top-18.rst), and on top-19, which passes (runs/top-19.rst)
   * - F19
     - Flat timing of top-18 missed hold by 1.1 and 0.6 ps at FF inside rings 11 and 2, on scan inputs of
       ``update_valid_q[8]``, which the tile's own sign-off passes (+2.1 ps). The tile is signed off with a BUFx4
       driving its 12.7 fF clk pin; the top delivers 66 to 74 ps of clock slew at FF to those pins (81 to 86 ps
       at SS), and the tile's internal skew on that path grows with it (top-17: -4.9 ps in ring 6 at 149 ps).
     - medium
     - The tile pin ECO gives every tile clk pin over 50 ps at SS its driver 3 um beside it. The lasting fix is a
       tile signed off with the clock slew that the top delivers, and the hold margin that flat timing needs.
     - ``scripts/flat_timing.sh`` on top-18 (runs/top-18.rst), and on top-19, which passes (runs/top-19.rst)
   * - F20
     - The first ECO put each slow tile clk pin's buffer halfway to the pin's driver. Its estimate gave 28 ps
       at the pin, but after the route rings 0, 5 and 6 read 58 to 71 ps at SS: the buffers stood 25 to 40 um
       from a pin of 12.7 fF.
     - low
     - The tile pin ECO moves such a buffer beside the pin (F19).
     - Tile clock pins of top-18's final database, one session at SS (runs/top-18.rst)
   * - F21
     - The flow's ECO, SLVT-swap and final sessions read the SDC before the SPEF, so the port budgets took as
       their reference the register nearest the mean on zero wires. On top-27's routed top the third ECO read
       hold from ``scan_in[9]`` into the first flop of chain 9 as +6.4 ps or more at FF, and sign-off read
       -4.6 ps.
     - high
     - Routed sessions read the SPEF before the SDC and again after it, as sign-off does, and stop when the
       reference lies more than 2 ps further from the mean than the nearest register (commit 71bd0ac).
     - Top-26's final database in both orders (+5.9 / +8.2 ps, sign-off's figures, against a stop at 56.7 ps);
       the third ECO of top-27 on its own inputs (runs/top-27.rst). Laid out in ``make signoff`` on top-28,
       whose final stage and sign-off both read hold +8.0 ps at FF (runs/top-28.rst)
   * - F22
     - The flow's tile reports placed a tile's registers at the middle of the view's earliest and latest
       clock-tree arcs behind its clk pin. The tile's SDC counts its budgets from the mean arrival at its
       registers, which lies 13.5 ps later at SS and 7.6 ps later at FF on tile-19, so every offset read that
       much early: top-28's final report put seven tiles outside the windows where three were.
     - medium
     - ``flow/tile/latency.tcl`` measures the mean on the routed tile, and the tile trim and the final report
       place each tile by it. The stages from the tree to the third ECO still use the middle of the arcs
       (open, README).
     - ``scripts/tile_window.sh``, from the sign-off runs and not from the flow's reports, agrees with the
       trim's measure within 0.2 ps on top-28 and top-29 (runs/top-29.rst)
   * - B1
     - Correcting the insertion delay that the tool's macro tree sees moves all twelve tiles together. Their
       spread was 33 to 68 ps at SS (top-08 to top-16), so the tiles of top-13 would sit at -34 to +34 ps around
       any centre, outside a window of +/-20 ps, and minimum delays set from the window would miss by 14 ps.
     - high
     - The tiles leave the macro tree for a clock branch of their own (``flow/top/tile_branch.tcl``), with every
       tile behind the same buffers and the same length of wire. The windows are stated in the tile's SDC. The
       first ECO balances the branch on the routed extraction, and the tile trim sets the offsets again on the
       extraction of the last route, by Vt swaps of the branch and of the delay stages ahead of the register
       tree, with each tile placed by the measured mean latency of its registers (``flow/tile/latency.tcl``).
       Routes after the balance moved tiles by up to 23 ps at SS (runs/top-28.rst), and nothing is routed after
       the trim.
     - ``scripts/tile_window.sh`` in ``make signoff``, on the sign-off runs' netlists and parasitics: fails on
       top-28 (rings 6 to 8 at -17.3 to -16.7 ps at SS) and passes on top-29, -2.9 to +11.0 ps at SS and
       -2.4 to +13.2 ps at FF (runs/top-29.rst). Per-tile reports of every top stage, ``reports/*_tiles.rpt``.
   * - B2
     - A trunk tuned to 0 ps at SS with buffers puts the north tile of a column about 31 ps late at FF, because
       its 53 ps of extra wire does not shrink with the corner as the buffers that pad the south taps do.
     - high
     - Each tap has the same wire and buffers, so the taps agree at every corner. The windows are stated for SS
       and FF separately, now -15 to +15 ps at SS and -10 to +30 ps at FF, from three routed runs. The
       tile's minimum delays come from the FF window and its maximum delays from the SS window.
     - Per-tile rows at SS and FF (runs/top-20.rst, runs/top-23.rst). Routed, the FF offset was about two
       thirds of the SS offset on top-22 but equal to it on top-23, and the delay stages shift SS about 1.7
       times as much as FF, so both windows could not be met together on top-23. Flat timing times every
       path into and out of each ring in ``make signoff``: top-29 reads hold +3.1 ps at FF, inside ring 5.
   * - B3
     - One tile view serves twelve placements with clock pins at 29 to 46 ps and data pins up to 299 ps of
       slew. A view written at one slew is optimistic for hold at the sharp pins or repeats top-18's setup miss
       at the slow ones, and views taken from the top's extraction could not be built from an empty folder.
     - high
     - The views are bounds over stated pin slews, built from the tile's own database: hold at the sharpest
       data and slowest clock slew, setup the other way round. The views carry the slew bounds as limits on
       the tile's pins, which the top's repair and sign-off then hold, because OpenSTA takes
       ``set_max_transition`` on ports and designs only.
     - ``scripts/boundary_compare.sh``, pin by pin for all twelve rings at SS and FF, on top-22's routed
       database with tile14 (runs/top-23.rst): fails, with the views up to 28 ps optimistic for setup into
       the tiles and 1,110 pins over 5 ps at FF. The cause was the SDC's derates, which
       ``write_timing_model`` leaves out of the check arcs, and checks written at the slew bounds alone; with
       both in the views (tables over the data slew, runs/top-24.rst) 789 pins stay over 5 ps at SS and 209
       at FF, every data input within 5 ps at SS, and the outputs' rest partly from a lumped load on weakly
       driven long wires (open). ``make signoff`` on top-29: 659 pins over 5 ps at SS and 179 at FF (open,
       ``signoff/pending``).
   * - B4
     - The plan expected the hold buffers after the tree to fall below 2,000, but in top-16 at most about 1,140
       of the 5,335 repaired endpoints are fed by tile outputs. Most of the rest are scan shift paths between
       differently delayed branches of the top's tree.
     - medium
     - The repair was counted by class first (``flow/top/hold_classes.tcl``): on release 1.1, 5,812 of 10,309
       buffers were on shift links between leaves and 662 on tile outputs. The chains are stitched again along
       the built tree (``flow/top/scan_tree.tcl``).
     - Class reports of the tree stage before and after (runs/top-20.rst): 10,309 buffers on release 1.1,
       3,998 with the tile branch alone (top-20), 1,381 with the branch, the stitch and tile14 (top-22), 341
       with tile15 and a pre-route hold margin of 12 ps (top-23, runs/top-23.rst).
   * - B5
     - The plan expected one post-route ECO, but two of release 1.1's three ECOs fixed slew and hold that
       routing lost (13.7 and 28.3 ps). With a single ECO the database would end at -5.6 to -20.3 ps of hold
       at FF.
     - medium
     - The pre-route hold margin is 12 ps, the 99th percentile of the loss measured on top-22
       (``scripts/hold_loss.py``), and an ECO route whose ECO changed no net is skipped. Clock and data slew
       are still closed after routing by the first ECO (44 data nets and 10 clock nets on top-23).
     - Loss per endpoint on top-22 and top-23 (runs/top-23.rst). On top-23 the lower margin left 150 endpoints
       for the first ECO (165 buffers), while 1,138 fewer went in before routing (610 against top-22's
       1,748). Whether the second and third ECO stages still change anything: see top-23's record.
   * - C1
     - ``hresetn`` alone cleared the request toggle on the edge that raised the host reset. The two reach the
       ``clk`` end through separate synchronizers, so with one a cycle late the ``clk`` end took the toggle's
       fall as a request and performed the last access again (INIT, a MESH write), or a MESH read's start
       strobe lost to a current word and the register block waited for the mesh access for good.
     - high
     - The toggle is cleared only after the ``clk`` end has echoed the host reset, and the host reset ends only
       once the acknowledge is back at 0. ``cur_ready`` stays low from a mesh access's start strobe to its end.
     - ``resets`` with ``+host_reset``, and ``scripts/sync_skew.sh``, which runs it with every synchronizer able
       to pass a change a cycle late; both fail on the RTL before the fix
   * - C2
     - After ``rst_n`` alone at its minimum width of 8 ``clk`` cycles, the port decided ERROR from the ``clk``
       end's up flag alone, which can still read up about 11.5 ns after ``rst_n`` falls. An access in the first
       ``hclk`` cycles after the rise, or one issued just before the port saw the fall, was then performed.
     - high
     - The port answers ERROR from the synchronized ``rst_n`` until it has seen the up flag fall and rise again,
       and the crossing's ``clk`` end leaves the reset two cycles after the engine.
     - ``scripts/sync_skew.sh``, ``rst_n`` rows (minimum width, accesses on the first edges after the fall and
       the rise)
