#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh [TOP_SIGNOFF] [TILE_SIGNOFF] [PERIOD_PS]
# Times fse_top flat, with every tile's own netlist and parasitics, in
# OpenSTA at the slow and fast corners. Each folder is a signoff run's
# output. PERIOD_PS overrides the clk period, to see the check fail.
set -euo pipefail

top_run=${1:-build/signoff/fse_top}
tile_run=${2:-build/signoff/fse_tile}
period=${3:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$top_run/layout/final.v" "$tile_run/layout/final.v" \
  "$top_run/parasitics/SS.spef" "$top_run/parasitics/FF.spef" \
  "$tile_run/parasitics/SS.spef" "$tile_run/parasitics/FF.spef"; do
  if [[ ! -s $file ]]; then
    echo "flat_timing: $file is missing" >&2
    exit 1
  fi
done

# CORNER LIBRARIES
# The top and the tiles use LVT and SLVT cells only.
slow_libs=$(ls "$platform"/lib/NLDM/*_SS_nldm_*.lib* | grep -E '_S?LVT_' | grep -v FAKE)
fast_libs=$(ls "$platform"/lib/NLDM/*_FF_nldm_*.lib* | grep -E '_S?LVT_' | grep -v FAKE)
sram_lib=$platform/lib/NLDM/fakeram7_64x256.lib

# PORT REFERENCE
# The flat sessions read the top's SDC with the port budgets counted from
# the top's own registers (scripts/flat_reference.tcl), not from a mean
# that takes in the tiles' registers.
flat_sdc=$work/fse_top_flat.sdc
sed 's/\[at_mean_arrival /[flat_port_reference /g' constraints/fse_top.sdc > "$flat_sdc"
if ! grep -q 'flat_port_reference' "$flat_sdc" || grep -q 'at_mean_arrival' "$flat_sdc"; then
  echo "flat_timing: the top's SDC calls at_mean_arrival nowhere, or in a form that this script does not replace" >&2
  exit 1
fi

# TILE PARASITICS
# A hierarchical read (read_spef -path) drops the coupling capacitors on the
# tile's port nodes, 1.99 fF of them on cfg_rdata[21] in top-25, so each
# tile SPEF is read with them grounded, as OpenSTA treats coupling anyway.
for spef in SS.spef FF.spef; do
  python3 scripts/ground_port_coupling.py "$tile_run/parasitics/$spef" "$work/tile_$spef"
done

for corner in slow fast; do
  libs=$slow_libs
  check=max
  spef=SS.spef
  if [[ $corner == fast ]]; then
    libs=$fast_libs
    check=min
    spef=FF.spef
  fi
  script=$work/$corner.tcl
  {
    echo "set SIGNOFF_MODE func"
    for lib in $libs; do
      echo "read_liberty {$lib}"
    done
    echo "read_liberty {$sram_lib}"
    echo "read_verilog {$tile_run/layout/final.v}"
    echo "read_verilog {$top_run/layout/final.v}"
    echo "link_design fse_top"
    echo "read_spef {$top_run/parasitics/$spef}"
    echo "foreach inst [get_cells -filter {ref_name == fse_tile} *] {"
    echo "  read_spef -path [get_full_name \$inst] {$work/tile_$spef}"
    echo "}"
    echo "set ::clock_tree_built 1"
    echo "source scripts/flat_reference.tcl"
    echo "read_sdc {$flat_sdc}"
    if [[ -n $period ]]; then
      echo "create_clock -name clk -period $period [get_ports clk]"
    fi
    echo "set_propagated_clock [all_clocks]"
    echo "report_checks -path_delay $check -digits 1 -fields {slew cap input_pins}"
    echo "puts \"flat_timing: $corner $check [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]\""
    echo "exit"
  } > "$script"
  sta -no_init -exit "$script" | tee "$work/$corner.log"
  if ! grep -q "^flat_port_reference: clk mean" "$work/$corner.log"; then
    echo "flat_timing: the $corner session placed no port reference" >&2
    exit 1
  fi
done

# FIGURES
setup=$(awk '/^flat_timing: slow max/ {print $4}' "$work/slow.log")
hold=$(awk '/^flat_timing: fast min/ {print $4}' "$work/fast.log")
if [[ -z $setup || -z $hold ]]; then
  echo "flat_timing: no slack reported" >&2
  exit 1
fi
echo "flat_timing: setup_wns_slow_ps=$setup hold_wns_fast_ps=$hold"
if awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s < 0 || h < 0)}'; then
  echo "flat_timing: FAIL, negative slack" >&2
  exit 1
fi
echo "flat_timing: PASS"
