# Humidity-FSE field-solver engine

The field-solver engine computes the magnetic vector potential of a traction
motor's cross-section in real time, for inverter hardware-in-the-loop test.
It advances a polar mesh of 12 rings by 128 sectors with an explicit
staggered update, six substeps in every 1 us emulation step, at a 1.0 GHz
compute clock on ASAP7. It is hardened as twelve placements of one ring tile
(`fse_tile`) under a top (`fse_top`) that holds eight 64x256 SRAMs, the
sequencer, the air-gap interpolator, the flux-linkage and torque sums and a
32-bit AHB-Lite register port.

![Routed top, run top-19](runs/fse_top_route.png)

![Routed tile, run tile-12](runs/fse_tile_route.png)

**Status: release 1.1, made from an empty build folder on commit
dfe2b13, and both levels are signed off.** `SIGNOFF_RELEASE=1 make
signoff` in a fresh clone with an empty build folder rebuilt both levels
from the RTL in 4 h 42 min, reproducing runs tile-12 and top-19 (equal
netlists and extractions), and ended SIGNOFF PASS on `fse_tile` (28
checks) and on `fse_top` (30 checks) under the release bars. It built the
hand-off views and passed every check of the project's own: flat timing,
scan shift, floorplan, slices, four-state, latency and SLVT share
(`runs/release-1.1.rst`).

The RTL and flow on this branch are no longer release 1.1's and are not
signed off: release 1.1 is rebuilt from commit dfe2b13.

The work toward release 1.2 (clock balance at the tile boundary,
`runs/top-20.rst` to `runs/top-25.rst`) gives the tiles a clock branch of
their own apart from the register tree, stitches the top's chains along
the tree, gives the tile port budgets from stated clock offset windows,
sets the tiles' offset on the routed extraction in the first ECO, and
writes the tile's views with the SDC's derates in their check arcs, as
tables over the data pin's slew. `make signoff` from an empty build folder
on commit f094c24 (runs tile-16 and top-25, `runs/top-25.rst`) placed 315
hold buffers at the top's tree stage and 237 at global routing where
release 1.1's flow placed 11,974, routed clean with three ECOs, and put
the tiles at -6.7 to +7.8 ps at SS and -0.2 to +10.6 ps at FF after the
first ECO's balance, inside both windows. The tile signed off (SIGNOFF
PASS, 27 checks). The top did not: 26 checks passed, with setup +23.2 ps
at SS, hold +8.1 ps at FF and 83.56 mW at TT, and three failed. The
supply pins of the 36 dont_touch tile-branch and clock delay cells were on
no net, because `global_connect` skips dont_touch cells (grid, and IR drop,
which could not count their current; fixed in the flow, not yet laid out),
and seven register clock pins of the sequencer's word gate read 61.1 ps of
clock slew at TT against 60. Every own check passed except the boundary
comparison (773 tile pins over 5 ps at SS and 178 at FF, the largest with
the view pessimistic); flat timing read +23.2 ps of setup and +3.1 ps of
hold. The run took 6 h 50 min. Release 1.2 is therefore not made. The
three misses and the boundary agreement stand in `signoff/pending`.

Since then the top's RTL has been opened again for the register crossing
(design review C1 and C2). `hresetn` alone could perform the last
`clk`-domain access again, or hang the port, when the request toggle's
clear and the host reset passed their synchronizers a cycle apart; a
mesh access's start could lose to a current word; and after `rst_n` alone
at its minimum width an access could be performed instead of answered
with ERROR. The bench's resets run and `scripts/sync_skew.sh` (the same
run with every synchronizer able to pass a change a cycle late) pass on
this RTL and fail on the RTL before the mend. The top's floorplan now
keeps every channel between tiles free of cells, with the AHB-Lite output
buffers at the spine's west edge (design review F12), and the floorplan
check again fails any cell in a channel.

`make signoff` from an empty build folder on commit 9dc2ae0 (runs tile-18
and top-27, `runs/top-27.rst`) laid out this RTL and floorplan, with a
clone of the sequencer's word gate placed beside its nine far registers
(design review F17). The run was stopped in the top's first ECO and
started again in the same folder on commit 736d6f6, which gives an early
port register behind no clock gate a delay buffer; the stages before that
ECO were kept by their content stamps, so the run is not one
uninterrupted run from an empty folder. The tile signed off (SIGNOFF PASS,
27 checks, equal to tile-16 and tile-17). The top routed clean with no
cell in a channel between tiles, and sign-off passed setup (+26.6 ps at
SS), the port registers' spread (42.7 ps at SS, limit 50), clock slew
(53.7 ps at TT, limit 60), the grid, IR drop, equivalence, crossings,
gate-level simulation, the bench and its mutants, LVS and DRC. It is not
signed off: hold misses by 4.6 ps at FF at two endpoints from `scan_in[9]`
into the first flop of chain 9. The flow's ECOs read that path as met,
because their sessions read the SDC, which picks the port budgets'
reference register, before the SPEF. Commit 71bd0ac reads the SPEF first
in the routed sessions that time the top and stops one whose reference
strays. Rerun from top-27's second ECO with that flow, outside `make
signoff`, the third ECO mends both endpoints and sign-off's timing check
passes (setup +26.6 ps at SS, hold +8.1 ps at FF). It is not laid out in
a `make signoff` yet. Flat timing misses on the same path, the tiles stand outside
their clock window at SS (-30.7 to -2.5 ps against -15 to +15), the
boundary comparison misses as before, and every other own check passes.
Release 1.2 is not made. The misses stand in `signoff/pending`.

The tile (tile-12) meets setup by +7.4 ps and hold by +2.1 ps at FF. The
top (run top-19, flow of commit 3740173) routes with no marker: setup
+7.2 ps at SS, hold +9.1 ps at FF, the port registers of `clk` within
39.4 ps of the mean clock arrival at every corner (limit 50), clock slew
57.6 ps at TT (limit 60), every pin within 320 ps, IR drop 1.379%,
85.16 mW at TT, DRC, LVS, gate-level simulation, the bench and its mutants
among them. Flat timing (`scripts/flat_timing.sh`, both netlists with
their own parasitics) reads setup +7.2 ps at SS and hold +1.5 ps at FF.
`runs/top-19.rst` gives the run.

Top-19 is top-18 with a third ECO at the tile pins: every tile clock pin
over 50 ps of slew at SS got its driver beside the pin, and the drivers of
slow tile inputs became SLVT. That removed top-18's flat-timing misses
(setup -27.5 ps into ring 3's configuration registers, hold -1.1 ps inside
ring 11), which came from where the tile's timing view and the flat
netlist part ways (design review F18 to F20).

Release 1.0 (commit b3dcbaf, top-18, `runs/release-1.0.rst`) passed
sign-off on both levels but missed the project's flat timing as above;
release 1.1 replaces it.

The RTL was frozen at commit e0a068f and is open again for the top's
register crossing (`doc/plan.rst`, section "RTL freeze"). The tile's RTL
is unchanged since 3090cdc.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless stated. Runs are
recorded in `runs/`, with their commits in `runs/runs.csv`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile setup at 1.0 GHz, sign-off | WNS >= 0 | +7.4 ps (after 207 SLVT swaps on the routed tile) | tile-12 layout, sign-off at 035cbb8 |
| tile hold, sign-off | >= 0 | +2.1 ps at FF | tile-12 layout, sign-off at 035cbb8 |
| tile DRC, LVS, antenna, routing | clean | clean (antenna: the kit has no rules) | tile-12 layout, sign-off at 035cbb8 |
| tile static IR drop | 0.5% | 0.09% (VDD), fed at the tile's M5 pins | tile-12 layout, sign-off at 035cbb8 |
| tile power, TT, workload test | | 2.716 mW | tile-12 layout, sign-off at 035cbb8 |
| tile die area | at most 8,470 um2 | 8,468.2 um2 (130.14 x 65.07 um), 37,484 cells | tile-12 |
| top setup at 1.0 GHz, sign-off | WNS >= 0 | +7.2 ps | top-19 in `make signoff`, 46297fc |
| top hold, sign-off, FF | >= 0 | +9.1 ps at FF, +19.7 ps at TT | top-19 in `make signoff` |
| top pin slew | 320 ps | 299.1 ps worst (ring 4's `cfg_wdata[7]`, SS) | top-19 in `make signoff` |
| top clock spread at port registers / clock slew at TT | 50 ps / 60 ps | 31.8 / 32.6 / 39.4 ps at SS / TT / FF, 0 of 274 over / 57.6 ps | top-19 in `make signoff` |
| top detailed route | no marker | none | top-19 (3 markers after the first ECO route, none after the second and third) |
| top LVS | clean | clean (metal and vias traced to the pins; the kit has no LVS deck) | top-19 in `make signoff` |
| top DRC, kit's deck | clean | passes on the 387 of 1,935 windows that the run drew | top-19 in `make signoff` |
| top static IR drop, VDD / VSS | 1.5% of the 2% | 1.379% / 0.797%, fed at 55 VDD and 110 VSS points | top-19 in `make signoff` |
| top power, TT, workload test | | 85.16 mW, tiles and SRAMs from their stated figures (an estimate) | top-19 in `make signoff` |
| top die area | at most 187,600 um2 | 187,528.1 um2 | top-19 in `make signoff` |
| flat timing, setup SS / hold FF | >= 0 | +7.2 ps (the top's own `u_sums` path) / +1.5 ps (inside ring 10's tile) | `scripts/flat_timing.sh` in `make signoff` on top-19 |
| scan shift, top's twelve chains | pass | SCAN PASS, 5,922 to 5,928 flops on chains 0 to 7, 2,080 to 2,084 on 8 to 10, 106 on 11 | `scripts/scan_shift.sh --level top` in `make signoff` on top-19 |
| top's own cells, synthesis / routed | 32,000 planned (limits); 16,000 in the requirements | 36,842 / 62,037 (6,541 flops and clock gates) | top-19 |
| placed cells in all | about 432,000 | 511,845 (12 x 37,484 + 62,037) | tile-12, top-19 |
| substep time | at most 150 cycles | 147 cycles | bench `workload` in `make signoff` on top-19, 46297fc |
| step time, six substeps | at most 1000 cycles | 888 cycles | bench `workload` in `make signoff` on top-19, 46297fc |
| read-to-write latency L | at most 20, odd, equal in all banks | 17 in all four banks | `scripts/latency.sh` on 035cbb8 |
| `hresetn` or `rst_n` alone around an access, with synchronizer skew | nothing performed again, an access during `rst_n` and in the first cycle after it answered ERROR, the next access answered | passes: 12 tries of each `hresetn` row and 840 `rst_n` tries, 4,871 of 9,686 synchronizer changes one cycle late; fails on the RTL before the mend | `scripts/sync_skew.sh` on ff07271 |
| SLVT share, tile / top's own logic | at most 25% | 5.4% / 2.0% | `scripts/slvt_share.py` on the routed netlists of tile-12 and top-19 in `make signoff` |
| bench mutants, top: all / control | 85% of 30 / 70% of 20 | 30 of 30 / 19 of 20 | top-19 in `make signoff` |
| bench mutants, tile: all / control | 85% of 30 / 70% of 20 | 28 of 30 / 17 of 20 | tile sign-off at 035cbb8 |
| bench coverage, lines / branches | 90% | passes in both sign-off runs | sign-off at 035cbb8 |
| four-state check, no control output unknown after reset | pass | XCHECK PASS | `scripts/four_state.sh` on 035cbb8 |
| scan shift, tile's four chains | pass | SCAN PASS, 987 to 988 flops a chain | `scripts/scan_shift.sh` on tile-12 |
| slice registers within 1 um of their sites | 369 registers | all on their sites (0.000 um) | `scripts/check_slices.py` on tile-12 |
| floorplan, top: no cell in the channels between tiles | pass | pass on top-27's final database (top-25 failed with 278 cells in two west channels) | `scripts/check_floorplan.py` in `make signoff` on top-27 |

The top's whole `signoff` run (top-19, with `--record`) ran every check in
both modes, and `signoff/pending` held no row at release 1.1. In func the top's scan
inputs are not timed for setup: `scripts/check_scan_paths.py` proves on
both netlists that they reach only scan-in pins of flops enabled by
`scan_en`.

Listed weaknesses:

- Six mutants survive, and each changes only when a clock gate opens. The
  bench sees only the ports, may not reach inside the design, and none of
  the six changes a port in any operation that the specification allows.
  In the tile (two of 30: 6 and 7; three of 20 control: 92, 96 and 104),
  stage 5's gate left open after reset and stages 2 and 3 clocked in every
  cycle load pipeline registers that only the next stage reads, one cycle
  after their beat. Stage 1's gate left open shifts the window's history in
  idle cycles, which would matter only with a cycle without `tin_valid`
  inside a sweep, and the tile's beats come one per cycle. A table word's
  gate without `scan_en` differs only with `scan_en` high and `test_mode`
  low, which is no operating mode: functional operation holds both low and
  shift holds both high. At the top (one of 20 control), the sums'
  rounding-register gate left open loads registers that the result words
  read only in the cycle after each sum.
- The tile's hold repair at its clock-tree stage puts six or seven buffers
  on each sweep input, more than the routed tile needs (about 50 ps of
  hold slack left at FF); tile-12 met setup by making them SLVT, not by
  taking them out. Its fast view is optimistic for hold into the tile's
  inputs by up to 36.9 ps, which these buffers cover today.
- The tile's slow view counts its 10 fF port load twice on top of the
  wires. At SS that covers the later launch that the top's clock slew at
  the tile's clock pin gives the flat netlist, but the view is still up to
  15 ps optimistic for setup on 236 tile outputs (44 ps on `scan_out`),
  against flat timing.
- Flat timing and the boundary comparison read each tile's parasitics
  with `read_spef -path`, which drops the coupling capacitors on the
  tile's port nodes (1.99 fF on `cfg_rdata[21]`). Until commit 6a028f1
  flat timing therefore read weakly driven tile outputs up to 8.5 ps
  optimistic. Both scripts now ground that coupling first. On top-25's
  sign-off outputs flat timing is unchanged (+23.2 and +3.1 ps), and the
  boundary comparison's pins over 5 ps at SS fall from 773 to 577.
- The rest of the boundary comparison's differences are the tile view's
  own. It lumps the tile's 12.7 fF clock pin, so the view launches 3.5 ps
  later at SS than the flat netlist. It is written at a clock slew of
  55 ps where the pins see about 48 ps (1.6 ps, a bound). It has no place
  for the resistance of the tile's own port wires, so on weakly driven
  outputs it is up to 12 ps pessimistic for hold at FF and up to 8.5 ps
  optimistic for setup at SS (ring 10's `cfg_rdata[15]`, top-25). Flat
  timing covers those paths.
- The tiles' registers are clocked 54 to 87 ps ahead of the top's own
  registers at SS after the top's tree (top-16's clock-tree report), as in
  top-13. Hold repair covers the paths out of the tiles.
- The top's ECO stages judge each edit on the routed extraction, but a
  net whose pins change is routed again as a whole. On top-17 the word
  gate's leaf net came back with 7 to 12 fF more wire and the gate 66 ps
  later than the ECO's estimate (design review F16); the ECO now moves
  clock pins only between nets of 20 um or less, and its clock and slew
  buffers still put pins on long nets.
- The tile is signed off with a BUFx4 driving its 12.7 fF clock pin and
  with one setup and one hold value for each input, measured with a BUFx4
  at the pin (design review F18 and F19). Top-18 delivered up to 86 ps of
  clock slew at SS to some tile clock pins and up to 237 ps of slew to some
  tile inputs, and flat timing missed by 27.5 ps (setup) and 1.1 ps (hold).
  Top-19's tile pin ECO holds the clock pins at 29 to 46 ps and makes the
  slow inputs' drivers SLVT, and flat timing passes, with the least hold
  margin (+1.5 ps) inside ring 10, whose clock pin reads 45.7 ps. The
  lasting fix, a tile view whose constraints follow the pin slews, is not
  made.
- The tiles' clock offsets move after the first ECO sets them. In top-27
  the routes after the balance moved them up to 16.5 ps earlier at SS and
  21.3 ps at FF, and seven rings ended outside the SS window. The cause
  was not traced.
- DRC at the top runs on the windows that the sign-off command draws, not
  on the whole die.

The design has 12 rings, not the 16 of the first plan: the first synthesis
gave 35,219 cells per tile, so 16 rings would have placed about 630,000
cells against 432,000. `doc/plan.rst` gives the counts and the choice.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs the lock check, the model's
  self-checks, the bench with coverage and mutants on both levels, the
  four-state check, the latency check and its self-test, the SLVT
  self-test, the scan-input check's self-test, the tile flow through placement, the early sign-off checks,
  the floorplan check with its self-test, the synchronizer-skew resets run
  and the top's synthesis. In a fresh clone of commit 99c6a01 with an
  empty HOME and no other job on the machine, `.ci/run` passed 16 checks
  and failed none in 10.7 minutes (643 s).
- `make bench` runs the top-level bench under `signoff`.
- `make cases` regenerates the bench's expected data from the reference
  model.
- `make tile-views` runs the tile from RTL to its GDS and timing views;
  `make top-gds` runs the top to its GDS. Each stage is redone only when
  the content of its inputs changes. `build/` may be a link to a cache
  folder. Both levels end with SLVT swaps on the routed database
  (`flow/common/vt_swap.tcl`), which keep the routed wires. The top then
  runs three ECOs, each with its incremental route: clock, slew and hold
  edits measured on the routed extraction (`make top-eco`,
  `flow/top/eco.tcl`), hold again on the extraction of that route
  (`make top-eco-hold`, `flow/top/eco_hold.tcl`), and the tiles' clock and
  input pins on the extraction of the hold ECO's route (`make
  top-eco-tile`, `flow/top/eco_tile.tcl`). The three share their
  procedures (`flow/top/eco_common.tcl`), and their routes and extractions
  run one script each. `make signoff` on commit c195be8 reran the whole
  ECO chain with these scripts and wrote databases equal byte for byte to
  top-19's, then signed off both levels again (`runs/top-19.rst`).
- `make views` builds the hand-off views of both levels into
  `build/views` (GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
  SPEF, SDC by mode), reusing the flow's databases where their inputs are
  unchanged (`doc/integration.rst`). The views are built files and are not
  committed.
- The slice placement script (`flow/common/slices.tcl`, driven by
  `TILE_SLICES` in `flow/tile.mk`) places the tile's flux, curl and update
  registers in bit slices, and `scripts/check_slices.py` holds each within
  1 um of its site after routing; both are hand-off items
  (`doc/integration.rst`).
- `make signoff` rebuilds both levels to GDS, runs `signoff` on each
  level with `--record` and then every check of the project's own listed
  below, and fails when any of them misses (`scripts/signoff.sh`).
  `SIGNOFF_RELEASE=1 make signoff` runs `signoff --release` instead, which
  compares the figures with the record that the first run wrote. From an
  empty build folder it takes hours, so it runs outside CI.
- `signoff run signoff/fse_tile.toml` and `signoff run
  signoff/fse_top.toml` are the sign-off runs; `scripts/scan_shift.sh`
  (`--level top` for the top's twelve chains), `scripts/check_scan_paths.py`,
  `scripts/check_slices.py`, `scripts/check_floorplan.py` and
  `scripts/flat_timing.sh` are the project's own checks on the layouts.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level bench |
| `sim/` | the simulation model of the SRAM macro |
| `model/` | the bit-exact reference model and the generator of the bench's expected data |
| `tests/` | generated bench data and the inputs and benches of the project's own checks |
| `constraints/` | the SDC of each level |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the run table, run records, recorded sign-off figures and layout pictures |
