top-18: the top again from its clock tree (in progress)
=======================================================

Build folder ``build/top``; synthesis, floorplan and placement are top-16's
(their stage inputs are unchanged). The clock tree and everything after it
run again on the flow of commit c2fb6f2 (``make -o top-synth top-final`` on
six threads, twelve for the routes).

What changed from top-17, and why
---------------------------------

- The tree stage measures each gate delay buffer on the placement
  estimate as it goes in and takes out one that overshoots (design review
  F14). Each early gate now takes one buffer where top-16 counted one for
  each 20 ps of lead: ``g_bank[0].u_bank.u_gate_mesh`` -33.2 to -3.5 ps,
  ``g_bank[3].u_bank.u_gate_delay1`` -25.9 to +3.9 ps,
  ``g_bank[3].u_bank.u_gate_field`` -26.6 to +1.6 ps,
  ``u_gap_interpolator.u_gate_stage1`` -29.5 to -4.3 ps and
  ``u_sums.u_gate_stage2`` -27.0 to -0.1 ps.
- No late gate is fed from a gate's own delay buffers (top-16 had hung the
  result gate of slot 1 on the word gate's second one).
- The sequencer's word gate gets no delay buffer (``TOP_GATE_DELAYS``).
- The ECO moves clock pins only between nets of at most 20 um (F16), takes
  out a clock-slew buffer that widens the port registers' spread, and
  buffers tile clock pins over 90 ps at SS while setup keeps its margin.

First try, stopped
------------------

The first start (commit b49db14) still gave the word gate one measured
buffer (-41.3 to -4.9 ps). Its global route ended at setup -21.7 ps and
hold -11.4 ps at FF (one endpoint), and on the placement estimate of that
database the worst port register lay +45.5 ps after the mean, against
+89.7 ps on the same estimate of top-16's global-route database, which
signed off at +126.4 ps. The same branch of the word gate comes about
37 ps later routed than estimated, so one buffer would have put it near
+83 ps. Its detailed route was killed by the kernel at 39 GB, 30 min in,
when two timing sessions of about 5 GB each ran beside it. The word gate
then lost its buffer, and the tree stage ran again.

Clock tree of the second start
------------------------------

Five early gates delayed, 14 late gates fed early, 10,330 hold buffers
after the tree (top-16: 9,770). The word gate stays at -41.4 ps, and on the
placement estimate of the clock-tree database the worst port register is
``u_sequencer.word_q[38]`` at -50.4 ps at SS. On top-16's extraction, the
word gate's registers spanned -47.3 to under +50.1 ps without delay
buffers (top-17's ECO trial), nearly the whole 100 ps window: the far
branch behind ``wire11255`` alone lies some 60 ps after the rest. The
spread inside the gate's own tree is therefore what is left to fix.

Global routing of the second start: no overflow, setup -7.9 ps (TNS
-52.7 ps) and hold -1.3 ps at FF on two endpoints (top-16: -28.0 ps and
+1.4 ps), 61,858 cells, 8,302.2 um2. Detailed routing followed on twelve
threads.

Where the word gate's spread comes from (review F17), read from top-17's
final database at SS: 55 of the 64 current-word registers sit at y = 197
to 218 um, around the gate's four leaf buffers, and arrive at 668 to
674 ps. The other nine, ``word_q[48]`` to ``word_q[56]``, sit at y = 80
to 83 um, about 120 um south of the gate (y = 150 um), behind the wire
buffers ``wire11256`` and ``wire11255`` of the clock-wire split, and
arrive at 713 to 747 ps (the last seven behind top-17's clock-slew
buffer). The stream inputs themselves enter on the south edge (y = 0).
Top-18 keeps top-16's placement, so the nine stay where they are.

Detailed routing, swaps and the first ECO's edits
-------------------------------------------------

Detailed routing took 59.9 min on twelve threads and left no marker
(16,278, 2,268, 1,738, 41, 8, 8, 0 over iterations 0 to 6). On the swap
stage's extraction setup is +14.1 ps and hold -4.1 ps at FF, and no cell
needed an SLVT swap. The first ECO then read, on that extraction::

    eco: port registers before: slow -34.4 ps at u_sequencer.word_q[38], typ +30.9 ps at u_sequencer.word_q[53], fast +38.4 ps at u_sequencer.word_q[53]
    eco: clock net clknet_leaf_12_g_bank[0].u_bank.u_gate_write.gated_clk: 72.1 ps at 3 registers 15 um from its driver, left
    eco: clock net net11256: 77.8 ps at 1 registers, a buffer would take the port registers' spread from 38.1 to 38.1 ps: left
    eco: 3 tile clock pins buffered (rings 0, 5 and 6: 109.4, 125.6 and 173.3 ps at SS)
    eco: 42 nets buffered for slew
    eco: 56 hold buffers added, 0 endpoints left
    eco: before the route, slow: setup 14.1 ps, hold 16.3 ps / typ: hold 18.1 ps / fast: hold 8.1 ps

Every port register lies within 50 ps of the mean at every corner on the
routed extraction, before any ECO edit, with the word gate undelayed. Two
register clock pins stay over 64.5 ps at SS: one net's pins are 15 um from
their driver, and the buffers for ``u_regs.cfg_we[5]`` and one bank-3
mesh register came out again because the spread was already over the
ECO's 35 ps target (38.1 ps) and they widened it by less than 0.1 ps. The
guard is stricter than the 50 ps limit needs; cfg_we[5] read 71.5 ps at
TT in top-16, so the clock-slew check at TT will likely fail unless the
guard is eased before the ECO runs again.

The ECO route (``5_5_eco_route``) was stopped at its start, at the end of
that session.

Second ECO start
----------------

On the swap stage's extraction at TT (the sign-off's single-corner
session) two register clock pins were over the 60 ps limit:
``u_regs.cfg_we[5]`` at 75.5 ps and ``g_bank[0].u_bank.write_q[154]`` at
60.1 ps. The ECO's clock-slew buffer now stays while the port registers
keep within 45 ps of the mean (``TOP_ECO_PORT_GUARD``; the limit is 50,
and top-17's route moved the spread by about 5 ps after its estimate) or
no further out than before it, and pins 10 um or more from their driver
qualify (``TOP_ECO_CLOCK_REACH``, was 20). The ECO then ran again on the
same extraction::

    eco: clock net clknet_leaf_12_g_bank[0].u_bank.u_gate_write.gated_clk: 72.1 ps at 3 registers 15 um from its driver, eco_123344 halfway
    eco: clock net clknet_2_2__leaf_g_bank[3].u_bank.mesh_clk: 64.5 ps at 1 registers 81 um from its driver, eco_223345 halfway
    eco: clock net net11256: 77.8 ps at 1 registers 100 um from wire11261/Y, eco_323346 halfway
    eco: 5 clock pins buffered
    eco: 3 tile clock pins buffered (rings 0, 5 and 6: 109.4, 125.6 and 173.3 ps at SS, 27.8 to 28.7 ps after)
    eco: port registers at the end: slow -34.4 ps at u_sequencer.word_q[38], typ +30.8 ps at u_sequencer.word_q[53], fast +38.4 ps at u_sequencer.word_q[53]
    eco: 42 nets buffered for slew

The first ECO added 5 register clock buffers, 3 tile clock buffers, 42
slew buffers and 53 hold buffers (101 cells new or moved, 183 nets routed
again), with hold +8.1 ps at FF before its route. Its route
(``5_5_eco_route``, twelve threads) took 46.1 min and left 3 markers after
iterations 0 to 5 (3,413, 1,154, 1,117, 6, 5, 3), which the second route
takes up.

Second ECO, on the extraction of the first one's route::

    eco_hold: extracted, slow: setup 13.6 ps, hold -1.4 ps
    eco_hold: extracted, typ: setup 198.6 ps, hold 2.6 ps
    eco_hold: extracted, fast: setup 241.7 ps, hold -5.6 ps
    eco_hold: 277 port registers of clk: slow -33.9 ps at u_sequencer.word_q[38], typ +31.1 ps at u_sequencer.word_q[53], fast +38.5 ps at u_sequencer.word_q[53]
    eco_hold: 0 register clock pins over 64.5 ps at the slow corner
    eco_hold: 0 data pins over 320 ps
    eco_hold: 52 hold buffers added, 0 endpoints left
    eco_hold: before the route, slow: setup 13.6 ps, hold 12.8 ps / typ: hold 15.2 ps / fast: hold 8.1 ps

The route moved the spread by 0.5 ps at most. Hold at FF fell from +8.1 to
-5.6 ps, on 30 of the current word's data inputs: their stream inputs
enter at the south edge, and the route laid the nets again around the new
cells. One endpoint, ``g_bank[0].u_bank.radial_nu[52]`` (scan input), read
-10.3 ps after its first hold buffer (the cause was not read); two more
buffers brought it to +12.9 ps.

The second route (``5_8_eco_hold_route``, twelve threads) took 45.1 min and
left no marker (698, 638, 636, 3, 3, 0). The final stage reads, with the
flow's constraints (hold in the flow mode, which is stricter than func)::

    cells 62011, flops 6541, SLVT 1,076 (1.7%), cell area 8,317.1 um2
    setup_wns_slow_ps 13.7, hold_wns_slow_ps 12.8
    setup_wns_fast_ps 241.8, hold_wns_fast_ps 8.4

Checks on the final database before sign-off
--------------------------------------------

One OpenROAD session a corner, as sign-off reads them, on the final
extraction and the functional constraints:

=======  ==========================  =====================  ===============  =============
corner   worst port register         clock pins over 60 ps  pins over 320    setup / hold
=======  ==========================  =====================  ===============  =============
SS       -33.8 ps (word_q[38])       2 (61.0 ps worst)      0                +13.7 / +12.8
TT       +31.1 ps (word_q[53])       0 (57.6 ps worst)      0                +181.5 / +15.2
FF       +38.5 ps (word_q[53])       0 (57.6 ps worst)      0                +234.4 / +8.4
=======  ==========================  =====================  ===============  =============

The clock slew limit applies at TT. The tiles' clock pins read 32.5 to
86.1 ps at SS and 21.3 to 74.1 ps at FF; the three that the ECO buffered
(rings 0, 5 and 6) came out at 58.2, 67.7 and 70.5 ps at SS after the
route, against 28 ps on the ECO's estimate.

Flat timing (``scripts/flat_timing.sh``) on the flow's final netlist and
extraction, with tile-12's sign-off netlist and parasitics, misses both
ways: setup -27.5 ps at SS and hold -1.1 ps at FF.

- Setup: ``u_regs.cfg_addr[2]`` into ring 3's ``u_config.address_q[2]``.
  The configuration broadcast reaches the tile's ``cfg_addr[2]`` pin with
  235 ps of slew at SS (under the 320 ps limit). The tile's slow view gives
  that pin one scalar setup value (-2.88 ps for a falling input), measured
  with a BUFx4 driving the pin, and the top's timing through the view
  reads +13.7 ps. In the flat netlist the first of the tile's eight hold
  buffers behind the pin takes 67.6 ps with that slew, about 45 ps more
  than with a sharp one.
- Hold: inside ring 11's tile, ``u_lookup.nu_s8_q[9]`` into the scan input
  of ``update_valid_q[8]``, with 74.1 ps of clock slew at FF at the tile's
  clk pin. The tile's own sign-off, with a BUFx4 on clk, has +2.1 ps there.

Sign-off
--------

``signoff run signoff/fse_top.toml --record -j 12`` on commit ca9c94e
(13 files: the final database, netlist and GDS of this run) ends::

    SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its verdict lines are in ``runs/top-18/signoff_summary.txt``. By class,
against top-17's sign-off:

======================================  ==============================  ==============================
item                                    top-17                          top-18
======================================  ==============================  ==============================
setup, SS                               +12.7 ps                        +13.7 ps (cfg_addr[2] into ring 3)
hold, FF                                +6.2 ps                         +8.4 ps (ring 9's tout_data[11] into bank 2)
port registers of clk from the mean     106.1 / 96.7 / 90.7 ps, 9 over  33.8 / 31.1 / 38.5 ps, 0 over
(SS / TT / FF, limit 50)
clock slew at TT (limit 60)             59.2 ps                         57.6 ps (word_q[53])
data pin slew (limit 320)               passes                          290.8 ps worst (ring 4's cfg_wdata[7], SS)
IR drop, VDD / VSS (limit 1.5%)         1.38%                           1.379% / 0.797%
power at TT, workload                   85.3 mW                         85.13 mW (76.20 mW tiles and SRAMs)
DRC, kit's deck                         387 of 1,935 windows            387 of 1,935 windows, 0 violations
routing, LVS, gate-level simulation     pass                            pass
bench mutants (top)                     30 of 30, 19 of 20 control      pass; survivor 104 (control) as before
======================================  ==============================  ==============================

In the mutants check, the yosys run of the survivor proof ended normally
this time (its log closes with yosys's time summary), and it proved no
survivor equivalent: survivor 104 stays listed with the reason in the
README.
