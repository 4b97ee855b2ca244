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

**Status: not signed off.** Both levels are placed at full size. Routing,
the final views and the whole sign-off runs are in progress; every open item
stands in `signoff/pending` with its figure.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, setup at SS after placement, tile | 1.0 GHz, WNS >= -50 ps | +31.8 ps | tile-04, b033920 |
| compute clock, setup at SS after placement, top | 1.0 GHz, WNS >= -50 ps | -27.2 ps | top-03 |
| substep time | at most 150 cycles | 147 cycles | bench `workload` |
| step time, six substeps | at most 1000 cycles | 888 cycles | bench `workload` |
| read-to-write latency L | at most 20 cycles, odd, equal in all banks | 17 | latency bench |
| SLVT share, tile / top | at most 25% | 5.0% / 1.1% after placement | tile-04, top-03 |
| tile utilization and shape | 58%, 2:1 | 58.04%, 130.14 x 65.07 um | tile-04 |
| placed cells in all | about 432,000 | about 480,000 (12 x 34,448 + 42,371) | tile-04, top-03 |
| static IR drop, tile / top | 0.5% / 1.5% | not yet measured | |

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
