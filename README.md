# Humidity-FSE field-solver engine

The field-solver engine computes the magnetic vector potential of a traction
motor's cross-section in real time, for inverter hardware-in-the-loop test.
It advances a polar mesh of 12 rings by 128 sectors with an explicit
staggered update, six substeps in every 1 us emulation step, at a 1.0 GHz
compute clock on ASAP7. It is hardened as twelve placements of one ring tile
(`fse_tile`) under a top (`fse_top`) that holds eight 64x256 SRAMs, the
sequencer, the air-gap interpolator, the flux-linkage and torque sums and a
32-bit AHB-Lite register port.

![Routed top, run top-12](runs/fse_top_route.png)

![Routed tile, run tile-09](runs/fse_tile_route.png)

**Status: not signed off.** The tile is routed clean and its whole
`signoff` run passes every check but setup, which misses by 25.2 ps at the
reset port (run tile-09). The top took one ECO round on its routed
database (run top-12: tie cells, an early launch in the sums, hold repair
on the routed tile's views) and then one detailed-route iteration, which
left 8,888 markers, all in the spine between the tile columns. Its
`signoff` run (top-12) passes 22 checks and fails setup by 54.0 ps in the
torque sum, hold by 14.7 ps at FF on scan paths, output slew on the
AHB-Lite read data, the port registers' clock spread, and DRC, LVS and
routing on the route's markers. Levels fails with the tile.

The RTL is frozen at commit 3090cdc (`doc/plan.rst`, section "RTL freeze"),
after it was reopened once to register the tile's reset input.
Every miss of the sign-off runs and of the project's own checks stands in
`signoff/pending` with its figure.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless stated. Runs are
recorded in `runs/`, with their commits in `runs/runs.csv`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile setup at 1.0 GHz, sign-off | WNS >= 0 | -25.2 ps (reset port into clock-gate enables) | tile-09 sign-off, 9258519 |
| tile hold, sign-off | >= 0 | +1.8 ps | tile-09 sign-off |
| tile DRC, LVS, antenna, routing | clean | clean (antenna: the kit has no rules) | tile-09 sign-off |
| tile static IR drop | 0.5% | 0.088% (VSS), fed at the tile's M5 pins | tile-09 sign-off |
| tile power, TT, workload test | | 2.716 mW | tile-09 sign-off |
| tile cells, utilization, shape | 58%, 2:1 | 37,491 cells, 61.8% after routing, 130.14 x 65.07 um | tile-09 |
| top setup at 1.0 GHz, sign-off | WNS >= 0 | -54.0 ps (torque sum, 23 endpoints) | top-12 sign-off, 6a66777 |
| top hold, sign-off, SS / FF | >= 0 | +14.9 ps / -14.7 ps (12 scan-path endpoints) | top-12 sign-off |
| top output and pin slew | 320 ps | 586 ps at hrdata[3], 127 pins over at SS | top-12 sign-off |
| top clock spread at port registers / clock slew at TT | 50 ps / 60 ps | 70.3 ps / 103 ps | top-12 sign-off |
| top detailed route | no marker | 8,888 markers after one ECO iteration | top-12 |
| top LVS | clean | 755 shorts traced, from the route's markers | top-12 sign-off |
| top DRC, kit's deck | clean | 16 rules fail on 344 of 1,720 windows, all in the spine | top-12 sign-off |
| top static IR drop, VDD / VSS | 1.5% of the 2% | 1.13% / 0.80%, fed at 90 bump points | top-12 sign-off |
| top power, TT, workload test | | 84.7 mW, tiles and SRAMs from their stated figures | top-12 sign-off |
| scan shift, top's twelve chains | pass | SCAN PASS, 5,922 to 5,928 flops on chains 0 to 7 | `scripts/scan_shift.sh --level top` on top-12 |
| top's own cells, synthesis / routed | 32,000 planned (limits); 16,000 in the requirements | 33,364 / 52,619 (6,476 flops) | top-11, top-12 |
| placed cells in all | about 432,000 | about 502,500 (12 x 37,491 + 52,619) | tile-09, top-12 |
| substep time | at most 150 cycles | 147 cycles | bench `workload`, c401ae9 |
| step time, six substeps | at most 1000 cycles | 888 cycles | bench `workload`, c401ae9 |
| read-to-write latency L | at most 20, odd, equal in all banks | 17 in all four banks | `scripts/latency.sh`, CI run on 1173d1f |
| SLVT share, tile / top's own logic | at most 25% | 4.9% / 3.7% | tile-09, top-11 global route |
| bench mutants, top: all / control | 85% of 30 / 70% of 20 | 30 of 30 / 19 of 20 | CI run on 1173d1f |
| bench mutants, tile: all / control | 85% of 30 / 70% of 20 | 26 of 30 / 15 of 20 | CI run on 1173d1f, tile-09 sign-off |
| bench coverage, lines / branches, top | 90% | 99.6% / 99.0% | CI run on 1173d1f |
| bench coverage, lines / branches, tile | 90% | 100% / 100% | CI run on 1173d1f, tile-09 sign-off |
| four-state check, no control output unknown after reset | pass | XCHECK PASS | CI run on 1173d1f |
| scan shift, tile's four chains | pass | SCAN PASS, 987 to 988 flops a chain | `scripts/scan_shift.sh` on tile-09 |
| slice registers within 1 um of their sites | 369 registers | all on their sites | `scripts/check_slices.py` on tile-09 |

The top's whole `signoff` run (top-12, with `--record`) ran every check in
both modes and ended SIGNOFF OPEN: every miss stands in `signoff/pending`.
Its DRC, on 344 of the die's 1,720 windows, fails 16 rules in the spine.
Flat timing across
the hierarchy (`scripts/flat_timing.sh`, R12) on top-12 gives setup
-75.4 ps at SS, on a configuration-broadcast path into ring 4's tile that
the tile's model passes, and hold -14.7 ps at FF, as sign-off does
(`signoff/pending`). In func the top's scan inputs are not timed for
setup: `scripts/check_scan_paths.py` proves on both netlists that they
reach only scan-in pins of flops enabled by `scan_en`.

Listed weaknesses: one control mutant of the top survives (the clock-gate
enable of the sums' shift registers stuck open changes no output, only
power, which no functional test sees); the tile's four surviving mutants
are listed in its sign-off report. The top was placed and routed on tile
views written from the tile's clock-tree database, not from the routed
tile (`make tile-views-cts`); its ECO round and its sign-off run read the
routed tile's views. The ECO's hold repair, on top-11's extraction, was
left 14.7 ps short by the wires routed after it. The spine is too crowded
to route clean: the next top needs a new floorplan, and its torque sum a
faster adder from synthesis.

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
  the floorplan check with its self-test and the top's synthesis.
- `make bench` runs the top-level bench under `signoff`.
- `make cases` regenerates the bench's expected data from the reference
  model.
- `make tile-views` runs the tile from RTL to its GDS and timing views;
  `make top-gds` runs the top to its GDS. Each stage is redone only when
  the content of its inputs changes. `build/` may be a link to a cache
  folder.
- `make top-eco TOP_ECO_FROM=<routed build> TOP_BUILD=<new build>` runs
  the ECO round on a finished top, and `make -o top-route top-gds
  TOP_BUILD=<new build>` its final stage and GDS (`doc/integration.rst`).
- `make signoff` rebuilds both levels to GDS, runs `signoff` on each
  level and then every check of the project's own listed below, and fails
  when any of them misses (`scripts/signoff.sh`). It takes hours, so it
  runs outside CI.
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
