#!/usr/bin/env bash
# Usage: scripts/tile_window.sh [TOP_SIGNOFF] [TILE_SIGNOFF] [TILE_VIEWS] [SDC]
# Checks each tile's clock offset on the final database against the windows
# of the tile's SDC (offset_ss_min to offset_ss_max at SS, offset_ff_min to
# offset_ff_max at FF). The tile's port budgets count from the mean clock
# arrival at its registers and assume the top's registers within those
# windows of it, so the tile's own sign-off covers its ports inside the top
# only while every tile lies inside both.
#
# A tile's offset is the mean clock arrival at its registers less the mean
# at the top's own registers (the SRAM macros left out), each register at
# the middle of its earliest and latest rising arrival, as the port budgets
# place a register. It is measured in two parts, one corner a session, in
# OpenSTA, from the sign-off runs' netlists and parasitics (TOP_SIGNOFF and
# TILE_SIGNOFF are signoff run folders):
#   - the top, with the tile views of TILE_VIEWS that its sign-off reads,
#     gives the top's mean and each tile's clk pin arrival and slew;
#   - the tile alone, with no driving cell and each tile's pin slew at clk,
#     gives the mean arrival at its registers after the clk pin.
# Flat timing (scripts/flat_timing.sh) would give the sum in one session,
# but there the tiles' registers came 4.4 ps earlier at SS on top-28 than
# in the tile alone, where the clk input wire takes 8.3 ps to the first
# clock buffer; the hierarchical read of the tile's parasitics appears to
# lose part of that wire's delay.
# SDC overrides the tile's SDC that the windows are read from, to see the
# check fail.
set -euo pipefail

top_run=${1:-build/signoff/fse_top}
tile_run=${2:-build/signoff/fse_tile}
tile_views=${3:-build/tile}
tile_sdc=${4:-constraints/fse_tile.sdc}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$top_run/layout/final.v" "$tile_run/layout/final.v" \
  "$top_run/parasitics/SS.spef" "$top_run/parasitics/FF.spef" \
  "$tile_run/parasitics/SS.spef" "$tile_run/parasitics/FF.spef" \
  "$tile_views/fse_tile_slow.lib" "$tile_views/fse_tile_fast.lib" \
  "$tile_sdc" constraints/fse_tile.sdc constraints/fse_top.sdc; do
  if [[ ! -s $file ]]; then
    echo "tile_window: $file is missing" >&2
    exit 1
  fi
done

# WINDOWS
window() {
  local value
  value=$(awk -v name="$1" '$1 == "set" && $2 == name {print $3}' "$tile_sdc")
  if [[ ! $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "tile_window: $tile_sdc sets no number for $1" >&2
    exit 1
  fi
  echo "$value"
}
ss_min=$(window offset_ss_min)
ss_max=$(window offset_ss_max)
ff_min=$(window offset_ff_min)
ff_max=$(window offset_ff_max)

# Runs an sta session and keeps the lines that start with 'tile_window:'.
session() {
  local name="$1"
  if ! sta -no_init -exit "$work/$name.tcl" > "$work/$name.log" 2>&1; then
    tail -20 "$work/$name.log" >&2
    echo "tile_window: the $name session failed" >&2
    exit 1
  fi
  grep '^tile_window:' "$work/$name.log" > "$work/$name.out" || true
}

libraries() {
  local corner="$1"
  local pattern=_SS_
  [[ $corner == fast ]] && pattern=_FF_
  for lib in $(ls "$platform"/lib/NLDM/*${pattern}nldm_*.lib* | grep -E '_S?LVT_' | grep -v FAKE); do
    echo "read_liberty {$lib}"
  done
}

for corner in slow fast; do
  spef=SS.spef
  [[ $corner == fast ]] && spef=FF.spef

  # TOP: the top's mean and each tile's clk pin
  {
    echo "set SIGNOFF_MODE func"
    libraries $corner
    echo "read_liberty {$platform/lib/NLDM/fakeram7_64x256.lib}"
    echo "read_liberty {$tile_views/fse_tile_$corner.lib}"
    echo "read_verilog {$top_run/layout/final.v}"
    echo "link_design fse_top"
    echo "read_spef {$top_run/parasitics/$spef}"
    echo "set ::clock_tree_built 1"
    echo "read_sdc {constraints/fse_top.sdc}"
    cat <<'EOF'
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2.0}]]
}
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] in {fse_tile fakeram7_64x256}} continue
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} {
    error "tile_window: [get_full_name $pin] has no rising clock arrival"
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  error "tile_window: clk reaches no register of the top"
}
puts [format "tile_window: top %d %.3f" $count [expr {$sum / $count}]]
set tiles [get_cells -filter {ref_name == fse_tile} *]
if {[llength $tiles] == 0} {
  error "tile_window: the top has no fse_tile instance"
}
foreach tile $tiles {
  set pin [get_pins [get_full_name $tile]/clk]
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} {
    error "tile_window: [get_full_name $pin] has no rising clock arrival"
  }
  puts [format "tile_window: pin %s %.3f %.3f" [get_full_name $tile] $arrival [get_property $pin slew_max_rise]]
}
EOF
  } > "$work/top_$corner.tcl"
  session top_$corner
  if ! grep -q '^tile_window: top ' "$work/top_$corner.out"; then
    echo "tile_window: the top's $corner session gave no mean" >&2
    exit 1
  fi

  # TILE: the mean latency after the clk pin, at each tile's pin slew
  slews=$(awk '$2 == "pin" {print $5}' "$work/top_$corner.out" | sort -u | tr '\n' ' ')
  if [[ -z $slews ]]; then
    echo "tile_window: the top's $corner session gave no tile pin" >&2
    exit 1
  fi
  {
    libraries $corner
    echo "read_verilog {$tile_run/layout/final.v}"
    echo "link_design fse_tile"
    echo "read_spef {$tile_run/parasitics/$spef}"
    echo "set ::clock_tree_built 1"
    echo "set ::tile_views 1"
    echo "set ::SIGNOFF_MODE func"
    echo "read_sdc {constraints/fse_tile.sdc}"
    echo "set slews {$slews}"
    cat <<'EOF'
set_propagated_clock [all_clocks]
set registers [all_registers -clock clk -clock_pins]
if {[llength $registers] == 0} {
  error "tile_window: clk reaches no register of the tile"
}
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $registers {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      error "tile_window: [get_full_name $pin] has no rising clock arrival"
    }
    set sum [expr {$sum + ([$early arrival] + [$late arrival]) / 2.0}]
  }
  puts [format "tile_window: latency %s %d %.3f" $slew [llength $registers] [sta::time_sta_ui [expr {$sum / [llength $registers]}]]]
}
EOF
  } > "$work/tile_$corner.tcl"
  session tile_$corner
done

# TABLE
python3 - "$work" "$ss_min" "$ss_max" "$ff_min" "$ff_max" <<'EOF'
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
windows = {"slow": tuple(map(float, sys.argv[2:4])), "fast": tuple(map(float, sys.argv[4:6]))}
label = {"slow": "SS", "fast": "FF"}
pins, latency, top, registers = {}, {}, {}, {}
for corner in ("slow", "fast"):
    pins[corner], latency[corner] = {}, {}
    for line in (work / f"top_{corner}.out").read_text().splitlines():
        if m := re.fullmatch(r"tile_window: top (\d+) (-?[0-9.]+)", line):
            top[corner] = (int(m.group(1)), float(m.group(2)))
        elif m := re.fullmatch(r"tile_window: pin (\S+) (-?[0-9.]+) ([0-9.]+)", line):
            pins[corner][m.group(1)] = (float(m.group(2)), m.group(3))
        else:
            sys.exit(f"tile_window: unparsed line in the top's {corner} session: {line}")
    for line in (work / f"tile_{corner}.out").read_text().splitlines():
        if m := re.fullmatch(r"tile_window: latency (\S+) (\d+) (-?[0-9.]+)", line):
            latency[corner][m.group(1)] = float(m.group(3))
            registers[corner] = int(m.group(2))
        else:
            sys.exit(f"tile_window: unparsed line in the tile's {corner} session: {line}")
    if corner not in top or not pins[corner]:
        sys.exit(f"tile_window: the {corner} sessions gave no mean or no tile")
    missing = {slew for _, slew in pins[corner].values()} - set(latency[corner])
    if missing:
        sys.exit(f"tile_window: no {corner} latency at pin slews {sorted(missing)}")
if set(pins["slow"]) != set(pins["fast"]):
    sys.exit("tile_window: the two corners name different tiles")

def ring(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1

print(f"tile_window: each tile's {registers['slow']} registers against the mean of the top's {top['slow'][0]}, ps")
print(f"{'tile':20s} {'SS pin':>7s} {'slew':>6s} {'offset':>8s}   {'FF pin':>7s} {'slew':>6s} {'offset':>8s}")
outside = []
offsets = {"slow": [], "fast": []}
for name in sorted(pins["slow"], key=ring):
    cells = []
    for corner in ("slow", "fast"):
        arrival, slew = pins[corner][name]
        offset = arrival + latency[corner][slew] - top[corner][1]
        offsets[corner].append(offset)
        low, high = windows[corner]
        flag = " "
        if offset < low or offset > high:
            flag = "*"
            outside.append(f"{name} {label[corner]} {offset:+.1f}")
        cells.append(f"{arrival:7.1f} {float(slew):6.1f} {offset:+7.1f}{flag}")
    print(f"{name:20s} {cells[0]}   {cells[1]}")
for corner in ("slow", "fast"):
    low, high = windows[corner]
    print(f"tile_window: {label[corner]} top mean {top[corner][1]:.1f} ps, tiles {min(offsets[corner]):+.1f} to "
          f"{max(offsets[corner]):+.1f} ps, window {low:+g} to {high:+g}")
if outside:
    print(f"tile_window: FAIL, {len(outside)} offsets outside their windows (* above): {', '.join(outside)}")
    sys.exit(1)
print("tile_window: PASS, every tile inside both windows")
EOF
