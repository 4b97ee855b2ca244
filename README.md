# Humidity-FSE field-solver engine

The field-solver engine computes the magnetic vector potential of a traction
motor's cross-section in real time, for inverter hardware-in-the-loop test.
It advances a polar mesh of 12 rings by 128 sectors with an explicit
staggered update, six substeps in every 1 us emulation step, at a 1.0 GHz
compute clock on ASAP7. It is hardened as twelve placements of one ring tile
(`fse_tile`) under a top (`fse_top`) that holds eight 64x256 SRAMs, the
sequencer, the air-gap interpolator, the flux-linkage and torque sums and a
32-bit AHB-Lite register port.

![Top level after placement](runs/fse_top_place.png)

**Status: not signed off.** Both levels are placed at full size and meet
the placement timing target. The tile has a clock tree and a global route
without overflow; its first detailed route had come down to 224 violations
when it was stopped, and must be run again. The top has had a first clock
tree on timing views written from the tile's clock-tree database. No level has a routed database, a GDS or a
whole `signoff` run yet, so `signoff/pending` is still empty and the open
items are listed below. The RTL is not frozen.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless stated. Runs are
recorded in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, tile, setup after placement | 1.0 GHz, WNS >= -50 ps | +31.8 ps | tile-04, b033920 |
| compute clock, tile, setup after the clock tree / global route | 1.0 GHz | -26.7 ps / -21.5 ps | tile-06, tile-07, 9466fdd |
| tile hold after the clock tree, SS / FF | >= 0 | +18.5 ps / +3.7 ps | tile-06 |
| compute clock, top's own logic, setup after placement | 1.0 GHz, WNS >= -50 ps | -0.8 ps | top-06, 6a62707 |
| substep time | at most 150 cycles | 147 cycles | bench `workload`, 115060c |
| step time, six substeps | at most 1000 cycles | 888 cycles | bench `workload`, 115060c |
| read-to-write latency L | at most 20, odd, equal in all banks | 17 in all four banks | latency bench, cd08d11 |
| SLVT share, tile / top's own logic | at most 25% | 5.0% / 1.0% after placement | tile-04, top-06 |
| tile utilization and shape | 58%, 2:1 | 58.04%, 130.14 x 65.07 um | tile-04 |
| placed cells in all | about 432,000 | about 494,000 (12 x 37,528 + 43,228) | tile-07, top-06 |
| bench mutants, top: all / control | 26 of 30 / 14 of 20 | 30 / 19 | CI run on 115060c |
| bench mutants, tile: all / control | 26 of 30 / 14 of 20 | 26 / 15 | CI run on 115060c |
| bench coverage, lines / branches | 90% | 99.6% / 99.0% | 2b2ccfe |
| static IR drop, tile / top | 0.5% / 1.5% | not yet measured by `signoff` | |

Open items: routing, GDS and the views of both levels; the whole sign-off
runs in both modes at every corner; flat timing across the hierarchy; the
scan shift simulation and the slice check on the routed tile; the static IR
drop of both levels (an own estimate for the top, run top-04, gave 3.5% at
the tiles with a pessimistic 100 mW per tile); DRC and LVS. The top's first
clock tree (top-08, on RTL since reverted) showed two more paths for the RTL:
``cur_valid`` into a clock-gate enable of the sequencer (-96.9 ps) and the
scan inputs into ring 0's tile (-137 ps under the functional budget).

The design has 12 rings, not the 16 of the first plan: the first synthesis
gave 35,219 cells per tile, so 16 rings would have placed about 630,000
cells against 432,000. `doc/plan.rst` gives the counts and the choice.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs the lock check, the model's
  self-checks, the bench with mutants on both levels, the tile flow through
  placement, the early sign-off checks and the floorplan check.
- `make bench` runs the top-level bench under `signoff`.
- `make cases` regenerates the bench's expected data from the reference
  model.
- `make tile-place` and `make top-place` run the physical flows through
  placement. Each stage is redone only when the content of its inputs
  changes. `build/` may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level bench |
| `sim/` | the simulation model of the SRAM macro |
| `model/` | the bit-exact reference model and the generator of the bench's expected data |
| `tests/cases/` | generated bench data and inputs of the project's own checks |
| `constraints/` | the SDC of each level |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the run table, run records and layout pictures |
