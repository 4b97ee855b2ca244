# Humidity-FSE field-solver engine

The field-solver engine computes the magnetic vector potential of a traction
motor's cross-section in real time, for inverter hardware-in-the-loop test.
It advances a polar mesh of 12 rings by 128 sectors with an explicit
staggered update, six substeps in every 1 us emulation step, at a 1.0 GHz
compute clock on ASAP7. It is hardened as twelve placements of one ring tile
(`fse_tile`) under a top (`fse_top`) that holds eight 64x256 SRAMs, the
sequencer, the air-gap interpolator, the flux-linkage and torque sums and a
32-bit AHB-Lite register port.

![Routed top, run top-29](runs/fse_top_route.png)

![Routed tile, run tile-19](runs/fse_tile_route.png)

**Status: both levels are signed off on this branch, and release 1.1
(commit dfe2b13) is the last release.** `make signoff` on commit 708f8a1
(runs tile-19 and top-29, `runs/top-29.rst`) ended SIGNOFF PASS on
`fse_tile` (27 checks) and on `fse_top` (29 checks). Every own check
passed except the boundary comparison, which stands in `signoff/pending`:
659 tile pins more than 5 ps from flat timing at SS and 179 at FF. Every
tile stands inside the clock offset windows of the tile's SDC (-2.9 to
+11.0 ps at SS, -2.4 to +13.2 ps at FF). The run kept, by their content
stamps, the stages up to the top's third ECO. These were laid out from an
empty build folder on commit 3bcd2b8 (top-28). A release run fails on an
open item, so release 1.2 is not made. Release 1.1 is rebuilt from commit
dfe2b13 (`runs/release-1.1.rst`).

The top differs from release 1.1 in its register crossing, its floorplan
and its clock. The tile's RTL is release 1.1's. Its constraints and views
have changed, and its layout with them.

- `hresetn` alone performs no access again and leaves the port
  answering, and an access during `rst_n` or in the first cycle after it
  is answered with ERROR, however the synchronizers resolve (design review
  C1 and C2). The bench's resets run and `scripts/sync_skew.sh`, which
  lets every synchronizer pass a change a cycle late, pass on this RTL and
  fail on the RTL before the mend.
- No cell stands in the channels between tiles. The AHB-Lite output
  buffers stand at the spine's west edge (design review F12), and the
  floorplan check fails any cell in a channel.
- The tiles hang on a clock branch of their own. The first ECO balances
  it against the top's registers on the routed extraction, and the tile
  trim sets the offsets again on the extraction of the last route,
  toward windows that the tile's SDC states and its port budgets assume.
  `scripts/tile_window.sh` checks them on the final database. The top's
  chains are stitched along the tree.
- The tile's views carry the SDC's derates in their check arcs, as tables
  over the data pin's slew, and bound the slews at the tile's pins.
- The flow's routed sessions read the extraction before the SDC, so the
  port budgets hang on the register nearest the extracted mean, as in
  sign-off (design review F21).

The RTL was frozen at commit e0a068f and is open again for the top's
register crossing (`doc/plan.rst`, section "RTL freeze"). The tile's RTL
is unchanged since 3090cdc.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless stated, from
`make signoff` on commit 708f8a1 (runs tile-19 and top-29), equal to
those of the first such run, on commit 5f546e2. Runs are
recorded in `runs/`, with their commits in `runs/runs.csv`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile setup at 1.0 GHz, sign-off | WNS >= 0 | +6.1 ps | tile-19 |
| tile hold, sign-off | >= 0 | +3.1 ps at FF | tile-19 |
| tile DRC, LVS, antenna, routing | clean | clean (antenna: the kit has no rules) | tile-19 |
| tile static IR drop | 0.5% | 0.089% (VSS), 0.08% (VDD), fed at the tile's M5 pins | tile-19 |
| tile power, TT, workload test | | 2.731 mW | tile-19 |
| tile die area | at most 8,470 um2 | 8,468.2 um2 (130.14 x 65.07 um), 38,077 cells | tile-19 |
| top setup at 1.0 GHz, sign-off | WNS >= 0 | +26.5 ps | top-29 |
| top hold, sign-off | >= 0 | +8.0 ps at FF, +13.4 ps at TT | top-29 |
| top pin slew | 320 ps | 0 pins over at any corner | top-29 |
| top clock spread at port registers / clock slew at TT | 50 ps / 60 ps | 42.7 / 39.8 / 38.4 ps at SS / TT / FF, 0 of 275 over / 53.7 ps | top-29 |
| top detailed route | no marker | none | top-29 |
| top LVS | clean | clean (metal and vias traced to the pins; the kit has no LVS deck) | top-29 |
| top DRC, kit's deck | clean | passes on the 387 of 1,935 windows that the run drew | top-29 |
| top static IR drop, VDD / VSS | 1.5% of the 2% | 1.371% / 0.784%, fed at 55 VDD and 110 VSS points | top-29 |
| top power, TT, workload test | | 83.57 mW, tiles and SRAMs from their stated figures (an estimate) | top-29 |
| top die area | at most 187,600 um2 | 187,528.1 um2 | top-29 |
| flat timing, setup SS / hold FF | >= 0 | +26.5 ps (the gap interpolator's `rotor_outer_a[19]`) / +3.1 ps (inside ring 5's tile) | `scripts/flat_timing.sh`, top-29 |
| tiles' clock against the top's registers, SS / FF | -15 to +15 ps / -10 to +30 ps | -2.9 to +11.0 ps / -2.4 to +13.2 ps | `scripts/tile_window.sh`, top-29 |
| boundary comparison, tile views against flat timing | within 5 ps | 659 of 3,811 pins over at SS, 179 of 3,819 at FF, MISS | `scripts/boundary_compare.sh`, top-29 |
| scan shift, top's twelve chains | pass | SCAN PASS, 5,922 to 5,928 flops on chains 0 to 7, 2,082 to 2,083 on 8 to 10, 108 on 11 | `scripts/scan_shift.sh --level top`, top-29 |
| top's own cells, synthesis / routed | 32,000 planned (limits); 16,000 in the requirements | 36,753 / 52,146 (6,355 flops and clock gates) | top-29 |
| placed cells in all | about 432,000 | 509,070 (12 x 38,077 + 52,146) | tile-19, top-29 |
| substep time | at most 150 cycles | 147 cycles | bench `workload`, top-29 |
| step time, six substeps | at most 1000 cycles | 888 cycles | bench `workload`, top-29 |
| read-to-write latency L | at most 20, odd, equal in all banks | 17 in all four banks | `scripts/latency.sh`, top-29 |
| `hresetn` or `rst_n` alone around an access, with synchronizer skew | nothing performed again, an access during `rst_n` and in the first cycle after it answered ERROR, the next access answered | passes: 12 tries of each `hresetn` row and 840 `rst_n` tries, 4,871 of 9,686 synchronizer changes one cycle late; fails on the RTL before the mend | `scripts/sync_skew.sh`, top-29 |
| SLVT share, tile / top's own logic | at most 25% | 5.4% / 1.2% | `scripts/slvt_share.py`, tile-19 and top-29 |
| bench mutants, top: all / control | 85% of 30 / 70% of 20 | 30 of 30 / 19 of 20 | top-29 |
| bench mutants, tile: all / control | 85% of 30 / 70% of 20 | 28 of 30 / 17 of 20 | tile-19 |
| bench coverage, lines / branches | 90% | 99.6% / 99.1% (top), 100% / 100% (tile) | top-29, tile-19 |
| four-state check, no control output unknown after reset | pass | XCHECK PASS | `scripts/four_state.sh`, top-29 |
| scan shift, tile's four chains | pass | SCAN PASS, 987 to 988 flops a chain | `scripts/scan_shift.sh`, tile-19 |
| slice registers within 1 um of their sites | 369 registers | all on their sites (0.000 um) | `scripts/check_slices.py`, tile-19 |
| floorplan, top: no cell in the channels between tiles | pass | pass | `scripts/check_floorplan.py`, top-29 |

The top's `signoff` run ran every check in both modes. In func the top's
scan inputs are not timed for setup: `scripts/check_scan_paths.py` proves
on both netlists that they reach only scan-in pins of flops enabled by
`scan_en`.

Listed weaknesses:

- The stages from the tree to the third ECO place each tile by the middle
  of its view's earliest and latest clock-tree arcs, 13.5 ps earlier at
  SS and 7.6 ps earlier at FF than the mean latency of the tile's
  registers that its SDC counts from (design review F22). The first
  ECO's balance therefore aims off the windows' centres. The tile trim
  and the final report use the measured mean, and on top-29 the trim
  needed two swaps.
- The tile trim keeps the ECOs' hold margin. Hold at FF stands at its
  8 ps margin, so the trim refused five swaps that would have moved
  ring 3, the latest tile at SS (+11.0 ps), or ring 4 earlier. The stage
  took 13.6 minutes on top-29's inputs. The branch's long nets carry no spacing rule, so a data net's route beside
  them can still move tiles before the trim; nothing is routed after it.
- Comments in the flow's stage scripts and in the SDC still tell earlier
  runs. Cleaning them changes those stages' inputs and lays the top out
  again, so they are left for the next layout from an empty folder.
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
- The boundary comparison's differences are the tile view's own. It lumps
  the tile's 12.7 fF clock pin, so the view launches about 3.5 ps later at
  SS than the flat netlist. It is written at a clock slew of 55 ps where
  the pins see about 48 ps (1.6 ps, a bound). It has no place for the
  resistance of the tile's own port wires, so on weakly driven outputs it
  is pessimistic for hold at FF and optimistic for setup at SS (ring 1's `cfg_rdata[18]` 14.9 ps pessimistic at FF, ring 10's `cfg_rdata[15]` 12.1 ps optimistic at SS, top-29). Flat
  timing covers those paths. Flat timing and the comparison read each
  tile's parasitics with `read_spef -path`, which drops the coupling on
  the tile's port nodes, so both ground that coupling first.
- In flat timing the tiles' registers come about 4.4 ps earlier at SS
  than in the tile alone with the same pin slew (top-28). The clk port's
  input wire takes 8.3 ps there, and the hierarchical read of the tile's
  parasitics appears to lose part of it. Paths from the top into a tile
  would then read up to that much optimistic for setup and pessimistic
  for hold in flat timing. This was not traced further.
  `scripts/tile_window.sh` does not use flat timing.
- The tile is signed off with a BUFx4 driving its 12.7 fF clock pin and
  with one setup and one hold value for each input, measured with a BUFx4
  at the pin (design review F18 and F19). Its views bound the slews at its
  pins (design review B3), and the top's sign-off holds them: the worst
  tile clock pin reads 47.8 ps at SS against 55 (ring 1).
- The tile's hold repair at its clock-tree stage puts six or seven buffers
  on each sweep input, more than the routed tile needs, and the tile meets
  setup with SLVT cells rather than by taking them out.
- The top's ECO stages judge each edit on the routed extraction, but a
  net whose pins change is routed again as a whole, so a clock or data
  net can come back longer than the ECO assumed (design review F16). The
  ECO moves clock pins only between nets of 20 um or less; its clock and
  slew buffers still put pins on long nets.
- The top's tree-stage hold repair places 1,531 buffers (top-25: 315)
  since the word gate's clone reshuffled the tree. The cause is not
  traced.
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
  and the top's synthesis. In a fresh clone of commit 437ff30 with an
  empty HOME and no other job on the machine, `.ci/run` passed 16 checks
  and failed none in 12.6 minutes (757 s).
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
  run one script each. On the extraction of the third ECO's route, the
  last route of the flow, the tile trim (`make top-eco-trim`,
  `flow/top/eco_trim.tcl`) sets the tiles' clock offsets by Vt swaps of
  the tile branch and of the delay stages ahead of the register tree, and
  routes nothing. It places each tile by the mean clock latency of the
  tile's registers, which `make tile-latency` measures on the routed tile
  (`flow/tile/latency.tcl`).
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
  `scripts/check_slices.py`, `scripts/check_floorplan.py`,
  `scripts/flat_timing.sh`, `scripts/boundary_compare.sh` and
  `scripts/tile_window.sh` are the project's own checks on the layouts.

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
