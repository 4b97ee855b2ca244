top-16: the top with a column read stage, spaced SRAMs and a routed ECO
=======================================================================

Build folder ``build/top``, RTL of commit e0a068f, flow of commits
f9cfe23 and e58e1c1 (the ECO stage), on tile-12's layout with the fast view
written again (edeb313). Placement, clock tree and global routing ran on six
threads (``make top-global-route``), detailed routing and the ECO route on
twelve (``make -o top-global-route top-route``, then ``make -o top-route
top-gds top-route-image``).

What changed from top-15, and why
---------------------------------

Each change answers a miss of top-15's sign-off or of its flat timing:

- A tile read registers each column's word beside its tiles (RTL), for the
  read select across the die (-4.7 ps at sign-off).
- The stator scan chains run from ring 11 down to ring 6 (RTL), for
  ``scan_out[4]`` in flat timing (-30.3 ps).
- The stacked SRAMs stand 96 nm apart, for the four M4 markers at each
  even SRAM's first read-data pin.
- Rows at the west end of the two channels nearest the AHB-Lite output
  pins take the 34 output buffers, for the 390.6 ps read-data slew.
- Clock gates whose registers come more than 15 ps late are fed from an
  earlier tree net, and clock wires are split at 100 um, for the port
  registers' 75.6 ps spread and the 152.8 ps clock slew at TT.
- The tile's fast view no longer counts the port load twice and carries the
  earliest clock-to-output arrival. It had been up to 18.9 ps optimistic
  for hold on tile outputs, which flat timing showed as -11.5 ps into bank 2.
- Hold is repaired with 20 ps of margin before routing (top-15 lost 16 ps to
  the routed wires), and a setup and hold ECO with its incremental route
  follows the SLVT swaps.

First tries, stopped
--------------------

Three starts were stopped before detailed routing, and each fix went into
the flow:

- Placement failed (DPL-0036) on the 34 AHB-Lite output buffers, because
  the blockage over their rows was matched by the rows' width (9.99 um)
  instead of the strip's (10 um). With the match fixed, 29 input and repair
  buffers of the same nets found no room in 10 um rows, so the rows are now
  30 um long.
- With the early-gate threshold at 15 ps and clock wires split at 50 um
  after the branches were measured, the splits put 90 buffers on 54 clock
  nets and moved whole branches by up to 60 ps (``u_sums.u_gate_stage1``
  from -12 to +51 ps). Hold repair after the tree then found 8,493
  violating endpoints at a 25 ps margin and stopped at its buffer limit
  (RSZ-0060). The splits now come right after the tree, at 100 um, the
  early threshold stays at top-15's 25 ps, and the margin is 20 ps.
- Global routing ended with EST-0005 after its last incremental round,
  which had finished congested without writing a report. Every round now
  routes the whole top (about two minutes) and stops on overflow.

Global routing
--------------

=====================  ==========  ==========  ==========
figure                 place       clock tree  global rt.
=====================  ==========  ==========  ==========
cells                  48,078      60,638      62,412
setup WNS, SS          +1.3 ps     -0.8 ps     -28.0 ps
setup TNS, SS          0           -1.6 ps     -267.8 ps
hold WNS, SS / FF      -14.8 ps    +21.7/+19.5 +21.5/+1.4
cell area              7,047.2     8,208.4     8,349.8 um2
=====================  ==========  ==========  ==========

No overflow; M3 the fullest layer at 29.6% after the first round. Hold
repair after the tree inserted 9,770 buffers (5,335 endpoints below the
20 ps margin), and 598 more at global routing. The worst setup path at
global routing ran from ``g_bank[3].u_bank.out_parity_q`` through its
256-way select into ``read_cell``, launched 122 ps after its capture: two
clock-wire buffers from the 100 um split lie ahead of its leaf. The clock
tree stage fed 14 late gates from earlier nets (the four result gates among
them, +19 to +21 ps before) and delayed 6 early ones; the sequencer's word
gate went from -41.3 to +40.5 ps with two buffers, twice the step that the
stage assumes for each. The tiles' registers came 54 to 87 ps ahead of the
top's.

Detailed routing
----------------

Detailed routing ran alone on twelve threads and took 55.0 min at a peak
of 41.6 GB::

    iteration   0       1      2      3   4   5   6
    markers     16,673  2,229  1,623  50  4   4   0

No marker is left: the SRAM gap cleared the four markers of top-13 and
top-15.

SLVT swaps, ECO and the final database
--------------------------------------

On its own extraction the routed top met setup by 11.3 ps, better than the
global-route estimate, and missed hold by 22.0 ps at FF::

    vt_swap: before, setup 11.3 ps, hold -22.0 ps
    vt_swap: 0 cells swapped to SLVT, 0 swaps undone for hold, 0 endpoints below the target
    eco: after setup repair, slow: setup 11.3 ps, hold -12.3 ps
    eco: after hold repair, fast: setup 258.4 ps, hold 10.0 ps
    eco: 444 cells new, resized or moved, 744 nets to route again

The ECO route (``5_5_eco_route``) then took 46.0 min on twelve threads,
because even its incremental iterations walk the whole die::

    iteration   0      1      2      3   4   5
    markers     1,553  1,099  1,090  14  4   4

Four M2 and M3 spacing markers to VSS stayed, near a winding gate's clock
net and a signal net in the spine. Worse, the final stage read setup at
-71.2 ps (TNS -1,371.3 ps) on the ECO's database. The ECO's hold repair had
run on nets with no parasitics::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

so it placed hold buffers as if they cost no wire. The worst path after the
route, ``cur_valid`` into ``u_sequencer.rotor_phase[1]``, carried eight hold
buffers, two of them driving 60 to 80 ps slews into the next stage. The
input hold that asked for them comes from the sequencer's word gate, whose
two delay buffers at the tree stage moved the current-word port registers
40 ps after the mean.

The ECO was therefore taken out of the chain (commit 035cbb8), and the final
database is the swap stage's, with no marker and setup met, but hold open:

=====================  ==========  ==========  ==========
figure                 global rt.  ECO final   final
=====================  ==========  ==========  ==========
cells                  62,412      62,746      62,412
setup WNS, SS          -28.0 ps    -71.2 ps    +11.3 ps
setup TNS, SS          -267.8 ps   -1,371.3    0
hold WNS, SS / FF      +21.5/+1.4  +12.9/+7.0  -12.3/-22.0
hold TNS, FF           0           0           -284.5 ps
router markers         --          4           0
cell area              8,349.8     8,374.2     8,349.8 um2
SLVT cells             2,156       2,156       2,156
=====================  ==========  ==========  ==========

Sign-off
--------

``signoff run signoff/fse_top.toml --record -j 10`` on commit 035cbb8, with
the tile's run (``-j 4``) beside it. That first run also failed levels,
because the tile's own run had not yet judged the tile's GDS when the top's
began, and routing, on the pending list's stale row for the four markers.
The rows were rewritten and the top's whole run repeated alone on commit
cb9d853 (``-j 14``): SIGNOFF OPEN, 26 checks passed, open slack, clocks and
electrical, with the same figures. The tile ends SIGNOFF PASS with 27
checks (setup +7.4 ps, hold +2.1 ps, die 8,468.2 um2 against its new goal
of 8,470). The top passes LVS, IR drop, power, gate-level simulation, the
bench (mutants 30 of 30 and 19 of 20), setup at every corner and routing,
and these stay open::

    slack       hold/func/FF   -10.9 ps, g_ring[9].u_tile/tout_data[26] to g_bank[2].u_bank.write_q[218], 28 of 16,942 endpoints
                hold/func/TT   -1.6 ps, cur_data[31] to u_sequencer.word_q[31], 1 endpoint
    electrical  slew/SS        17 pins, worst _37458_/A 374.8 ps (limit 320); TT and FF: g_ring[4].u_tile/cfg_wdata[0] 342.7 ps
    clocks      port_skew/SS   126.4 ps (limit 50), u_sequencer.word_q[53] at 764.0 ps, mean 637.5 ps, 96 of 274 over
                slew/TT        71.5 ps (limit 60) at u_regs.cfg_we[5], 8 of 6,351 pins

DRC passed on the 387 of 1,935 windows that the run drew, levels and the
die-area goal (187,528.1 um2 against 187,600) passed, IR drop 1.38%, power
85.3 mW at TT (an estimate: the tiles and SRAMs count at their stated
figures).

Against top-15, by class:

===================  =========================  ============================
class                top-15                     top-16
===================  =========================  ============================
setup, SS            -4.7 ps, 1 endpoint        passes
hold, FF             -6.5 ps, 25 endpoints      -10.9 ps, 28 endpoints
output slew, SS      25 pins, 390.6 ps (hrdata) 17 spine pins, 374.8 ps
port-register skew   75.6 ps (result gates)     126.4 ps (word gate)
clock slew, TT       152.8 ps, 28 pins          71.5 ps, 8 pins
routing              4 markers                  none
flat timing          -30.3 / -11.5 ps           +11.3 / -23.6 ps
===================  =========================  ============================

The read select, the SRAM spacing, the scan order and the AHB-Lite output
buffers did what they were for. The hold misses into bank 2 are the paths
that top-15's fast view hid: the corrected view now shows them. Hold repair
at global routing met its 20 ps margin, and the flow read +1.4 ps at FF
after the last global-route round and -22.0 ps on the routed extraction. The word gate is the tree stage's own fault: its buffer count
comes from an assumed 20 ps a buffer, and its two buffers routed to about
126 ps. That one gate also gives the flat hold miss (cur_data into
``word_q``) and the TT hold miss.

The project's own checks on this database: scan shift of all twelve
chains passes (chains 4 to 7 now run through tiles 11 to 6), the floorplan
check and its self-test pass (13 of 13 cases, the abutted SRAMs among
them), SLVT 3.5%, and flat timing fails on hold only (setup +11.3 ps at SS,
hold -23.6 ps at FF, ``cur_data[35]`` into ``u_sequencer.word_q[35]``).

Next
----

- Size the word gate's delay by measuring each buffer as it goes in, and
  take early gates back towards the mean by feeding them later rather
  than by chains of buffers at their clock pins.
- Give the ECO's repairs parasitics for the nets that they create (a
  global route of the changed nets before each repair) before it joins the
  chain again, and repair the 17 long spine nets there too.
- Keep the hold margin before routing, or raise it for the tile-output
  paths into the banks, and let the ECO take what routing costs.
