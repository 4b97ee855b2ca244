#!/usr/bin/env bash
# Usage: scripts/boundary_compare.sh [TOP_SIGNOFF] [TILE_SIGNOFF] [TILE_VIEWS] [LIMIT_PS]
# Compares the top's timing with the tile's views against flat timing, pin
# by pin at every tile's boundary, in OpenSTA: setup at the slow corner and
# hold at the fast one. Each signoff folder is a signoff run's output, and
# TILE_VIEWS holds fse_tile_slow.lib and fse_tile_fast.lib. TOP_NETLIST,
# TOP_SPEF_SLOW, TOP_SPEF_FAST, TILE_NETLIST, TILE_SPEF_SLOW, TILE_SPEF_FAST,
# TILE_VIEW_SLOW and TILE_VIEW_FAST name files outside those folders, and
# PIN_TABLE names a file for the slack of every pin.
set -euo pipefail

top_run=${1:-build/signoff/fse_top}
tile_run=${2:-build/signoff/fse_tile}
views=${3:-build/tile}
limit=${4:-5}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
constraints=constraints/fse_top.sdc
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

top_netlist=${TOP_NETLIST:-$top_run/layout/final.v}
top_spef_slow=${TOP_SPEF_SLOW:-$top_run/parasitics/SS.spef}
top_spef_fast=${TOP_SPEF_FAST:-$top_run/parasitics/FF.spef}
tile_netlist=${TILE_NETLIST:-$tile_run/layout/final.v}
tile_spef_slow=${TILE_SPEF_SLOW:-$tile_run/parasitics/SS.spef}
tile_spef_fast=${TILE_SPEF_FAST:-$tile_run/parasitics/FF.spef}
view_slow=${TILE_VIEW_SLOW:-$views/fse_tile_slow.lib}
view_fast=${TILE_VIEW_FAST:-$views/fse_tile_fast.lib}

for file in "$top_netlist" "$top_spef_slow" "$top_spef_fast" "$tile_netlist" \
  "$tile_spef_slow" "$tile_spef_fast" "$view_slow" "$view_fast" "$constraints"; do
  if [[ ! -s $file ]]; then
    echo "boundary_compare: $file is missing" >&2
    exit 1
  fi
done
if ! awk -v limit="$limit" 'BEGIN {exit !(limit + 0 == limit && limit > 0)}'; then
  echo "boundary_compare: LIMIT_PS must be a positive number, not $limit" >&2
  exit 1
fi

# CORNER LIBRARIES
# The top and the tiles use LVT and SLVT cells only.
slow_libs=$(ls "$platform"/lib/NLDM/*_SS_nldm_*.lib* | grep -E '_S?LVT_' | grep -v FAKE)
fast_libs=$(ls "$platform"/lib/NLDM/*_FF_nldm_*.lib* | grep -E '_S?LVT_' | grep -v FAKE)
sram_lib=$platform/lib/NLDM/fakeram7_64x256.lib

# SLACK AT THE BOUNDARY
# Every pin is timed as a path: -to a tile input and -from a tile output of
# the view, -through the hierarchical pin in the flat netlist. A pin's own
# slack is no substitute, because with clock reconvergence pessimism removal
# OpenSTA keeps approximate required times where it pruned arrivals, and
# these read up to 36 ps optimistic on top-22's flat tile outputs.
# The flat query also names the endpoints beyond the pin, which took it from
# about 2 s to 25 ms on top-22. The worst pin of each ring and direction is
# timed again without them to show that the result is the same.
cat > "$work/boundary.tcl" <<'EOF'
proc path_slack {check args} {
  set worst none
  set port -
  foreach end [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set start [[[$end path] start_path] pin]
      set port [expr {[[$end pin] is_top_level_port] || [$start is_top_level_port] ? "port" : "-"}]
    }
  }
  return [list $worst $port]
}

proc loads_beyond {pin} {
  if {[sta::pin_direction $pin] eq "input"} {
    set nets [list [[$pin term] net]]
  } else {
    set nets [list [$pin net]]
  }
  set seen {}
  set loads {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set others [$net pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other eq $pin} continue
      if {[$other is_top_level_port] || [$other is_leaf]} {
        if {[$other is_load]} { dict set loads $other 1 }
      } elseif {[$other term] ne "NULL"} {
        lappend nets [[$other term] net]
      }
    }
    $others finish
    set terms [$net term_iterator]
    while {[$terms has_next]} {
      set above [[$terms next] pin]
      if {$above eq $pin} continue
      if {[$above is_top_level_port]} {
        if {[$above is_load]} { dict set loads $above 1 }
      } else {
        lappend nets [$above net]
      }
    }
    $terms finish
  }
  return [dict keys $loads]
}

# reference registers of the port budgets
if {[info exists ::flat_reference]} {
  foreach key [lsort [array names ::flat_reference]] {
    puts "boundary: reference $key,[lindex $::flat_reference($key) 0]"
  }
  puts "boundary: mean clk [format %.2f [lindex $::flat_reference(clk) 1]]"
} else {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "boundary: reference $key"
  }
  puts "boundary: mean clk [format %.2f [mean_clock_arrival clk]]"
}

set rings [lsort -dictionary [lmap inst [get_cells -filter {ref_name == fse_tile} *] { get_full_name $inst }]]
foreach ring $rings {
  puts "boundary: ring $ring"
  array unset worst
  foreach pin [get_pins $ring/*] {
    set name [$pin port_name]

    # The views list the supplies as plain pins without timing.
    if {$name in {clk VDD VSS}} continue

    set direction [sta::pin_direction $pin]
    set result {none -}
    if {$session eq "view" && $direction eq "input"} {
      set result [path_slack $check -to $pin]
    } elseif {$session eq "view"} {
      set result [path_slack $check -from $pin]
    } else {
      set loads [loads_beyond $pin]
      if {[llength $loads]} {
        set ends [get_fanout -from $loads -flat -endpoints_only]
        if {[llength $ends]} {
          set result [path_slack $check -through $pin -to $ends]
        }
      }
    }
    lassign $result slack port
    puts "boundary: pin $ring $name $direction $slack $port"
    if {$slack ne "none" && (![info exists worst($direction)] || $slack < [lindex $worst($direction) 1])} {
      set worst($direction) [list $pin $slack]
    }
  }

  if {$session eq "flat"} {
    foreach direction [lsort [array names worst]] {
      lassign $worst($direction) pin slack
      puts "boundary: check $ring [$pin port_name] $slack [lindex [path_slack $check -through $pin] 0]"
    }
  }
}
puts "boundary: done"
EOF

# PORT REFERENCE
# The flat sessions read the top's SDC with the port budgets counted from
# the top's own registers (scripts/flat_reference.tcl), as the view
# sessions count them, not from a mean that takes in the tiles' registers.
flat_sdc=$work/fse_top_flat.sdc
sed 's/\[at_mean_arrival /[flat_port_reference /g' "$constraints" > "$flat_sdc"
if ! grep -q 'flat_port_reference' "$flat_sdc" || grep -q 'at_mean_arrival' "$flat_sdc"; then
  echo "boundary_compare: $constraints calls at_mean_arrival nowhere, or in a form that this script does not replace" >&2
  exit 1
fi
reference_tcl=$(pwd)/scripts/flat_reference.tcl

# TILE PARASITICS
# A hierarchical read (read_spef -path) drops the coupling capacitors on the
# tile's port nodes, so the flat sessions read copies with them grounded.
python3 scripts/ground_port_coupling.py "$tile_spef_slow" "$work/tile_slow.spef"
python3 scripts/ground_port_coupling.py "$tile_spef_fast" "$work/tile_fast.spef"

# SESSIONS
# The view and flat sessions of a corner run side by side.
for corner in slow fast; do
  libs=$slow_libs
  check=max
  top_spef=$top_spef_slow
  tile_spef=$work/tile_slow.spef
  view=$view_slow
  if [[ $corner == fast ]]; then
    libs=$fast_libs
    check=min
    top_spef=$top_spef_fast
    tile_spef=$work/tile_fast.spef
    view=$view_fast
  fi
  for session in view flat; do
    script=$work/${corner}_$session.tcl
    {
      echo "set SIGNOFF_MODE func"
      echo "set session $session"
      echo "set check $check"
      for lib in $libs; do
        echo "read_liberty {$lib}"
      done
      echo "read_liberty {$sram_lib}"
      if [[ $session == view ]]; then
        echo "read_liberty {$view}"
        echo "if {![llength [get_lib_cells -quiet */fse_tile]]} { error {boundary: $view holds no fse_tile} }"
      else
        echo "read_verilog {$tile_netlist}"
      fi
      echo "read_verilog {$top_netlist}"
      echo "link_design fse_top"
      echo "read_spef {$top_spef}"
      if [[ $session == flat ]]; then
        echo "foreach inst [get_cells -filter {ref_name == fse_tile} *] {"
        echo "  read_spef -path [get_full_name \$inst] {$tile_spef}"
        echo "}"
      fi
      echo "set ::clock_tree_built 1"
      if [[ $session == flat ]]; then
        echo "source {$reference_tcl}"
        echo "read_sdc {$flat_sdc}"
      else
        echo "read_sdc $constraints"
      fi
      echo "set_propagated_clock [all_clocks]"
      echo "source {$work/boundary.tcl}"
      echo "exit"
    } > "$script"
  done

  echo "boundary_compare: $corner corner, view and flat sessions"
  sta -no_init -exit "$work/${corner}_view.tcl" > "$work/${corner}_view.log" 2>&1 &
  view_job=$!
  sta -no_init -exit "$work/${corner}_flat.tcl" > "$work/${corner}_flat.log" 2>&1 &
  flat_job=$!
  status=0
  wait $view_job || status=1
  wait $flat_job || status=1

  for session in view flat; do
    log=$work/${corner}_$session.log
    spef_warnings=$(grep -E '^(Warning|Error).*\.spef' "$log" || true)
    if [[ $status != 0 ]] || ! grep -q '^boundary: done$' "$log" || [[ -n $spef_warnings ]]; then
      echo "boundary_compare: the $corner $session session failed" >&2
      grep -E '^(Warning|Error).*\.spef' "$log" | head -20 >&2 || true
      grep -v '^Warning' "$log" | tail -20 >&2
      exit 1
    fi
    grep '^boundary: ' "$log" | sed "s/^boundary: /$session /" >> "$work/$corner.txt"
  done
done
echo "boundary_compare: sessions took $SECONDS s"

# COMPARISON
# A pin marked port is timed to or from a top-level port in one session at
# least. Port budgets count from the register nearest the mean clock
# arrival at the top's own registers, which each session places for itself
# (the flat one by scripts/flat_reference.tcl), so such a pin also carries
# the difference between the two reference registers.
failed=0
if [[ -n ${PIN_TABLE:-} ]]; then
  echo "corner check ring pin direction view flat port" > "$PIN_TABLE"
fi
for corner in slow fast; do
  check=setup
  if [[ $corner == fast ]]; then
    check=hold
  fi
  awk -v corner="$corner" -v check="$check" -v limit="$limit" -v table="${PIN_TABLE:-}" \
    -v over_file="$work/$corner.over" '
    function fail(text) { failures = failures "boundary_compare: " corner " " text "\n"; failed = 1 }
    function finish() {
      fflush()
      printf "%s", failures > "/dev/stderr"
      exit failed
    }
    function magnitude(x) { return x < 0 ? -x : x }
    $1 == "flat" || $1 == "view" { session = $1 }
    $2 == "reference" || $2 == "mean" {
      print "boundary_compare: " corner " " session " " $2 " " $3 " " $4
      next
    }
    $2 == "ring" && NF == 3 { rings[session, $3] = 1; next }
    $2 == "pin" && NF == 7 && ($6 == "none" || $6 + 0 == $6) {
      key = $3 " " $4
      if ((session, key) in slack) fail("repeats " key " in the " session " session")
      slack[session, key] = $6
      direction[key] = $5
      ring_of[key] = $3
      pin_of[key] = $4
      if ($7 == "port") port[key] = 1
      keys[key] = 1
      next
    }
    $2 == "check" && session == "flat" && NF == 6 {
      checked++
      if ($6 == "none" || magnitude($5 - $6) > 0.01)
        fail($3 "/" $4 " has " $5 " ps with its endpoints named and " $6 " ps without")
      next
    }
    $2 == "done" && NF == 2 { next }
    { fail("unparsed line: " $0) }
    END {
      for (ring = 0; ring < 12; ring++) {
        name = "g_ring[" ring "].u_tile"
        if (!(("view", name) in rings) || !(("flat", name) in rings)) fail(name " is missing from a session")
        expected[name] = 1
      }
      for (key in rings) {
        split(key, part, SUBSEP)
        if (!(part[2] in expected)) fail("has an fse_tile instance " part[2] " beyond the twelve rings")
      }
      if (checked != 24) fail("timed " checked + 0 " worst flat pins again, not 24")

      compared = 0
      over = 0
      over_port = 0
      for (key in keys) {
        view = ("view", key) in slack ? slack["view", key] : "missing"
        flat = ("flat", key) in slack ? slack["flat", key] : "missing"
        if (table != "") print corner, check, ring_of[key], pin_of[key], direction[key], view, flat, (key in port ? "port" : "-") >> table
        if (view == "missing" || flat == "missing") {
          fail(ring_of[key] "/" pin_of[key] " is missing from a session")
          continue
        }
        if (view == "none" && flat == "none") {
          bus = pin_of[key]
          sub(/\[.*/, "", bus)
          unpaired[bus]++
          continue
        }
        if (view == "none" || flat == "none") {
          fail(ring_of[key] "/" pin_of[key] " has slack " view " in the view session and " flat " in the flat session")
          continue
        }
        compared++
        difference = flat - view
        group = ring_of[key] " " direction[key]
        pins[group]++
        if (!(group in worst) || magnitude(difference) > magnitude(worst[group])) {
          worst[group] = difference
          worst_pin[group] = pin_of[key] (key in port ? " port" : "")
          worst_view[group] = view
          worst_flat[group] = flat
        }
        if (!overall_set || magnitude(difference) > magnitude(overall)) {
          overall = difference
          overall_key = key
          overall_set = 1
        }
        if (magnitude(difference) > limit) {
          over++
          if (key in port) over_port++
          printf "%.2f %s/%s %+.2f %.2f %.2f %s\n", magnitude(difference), ring_of[key], pin_of[key], difference, view, flat, (key in port ? "port" : "") > over_file
        }
      }

      printf "\nboundary_compare: %s corner, %s slack in ps, difference is flat minus view\n", corner, check
      printf "%-18s %-9s %5s  %-23s %9s %9s %10s\n", "ring", "direction", "pins", "worst pin", "view", "flat", "difference"
      for (ring = 0; ring < 12; ring++) {
        for (side = 1; side <= 2; side++) {
          group = "g_ring[" ring "].u_tile " (side == 1 ? "input" : "output")
          split(group, part, " ")
          if (!(group in worst)) {
            printf "%-18s %-9s %5d  %-23s\n", part[1], part[2], 0, "-"
            fail(part[1] " has no " part[2] " with slack in both sessions")
            continue
          }
          printf "%-18s %-9s %5d  %-23s %9.2f %9.2f %+10.2f\n", part[1], part[2], pins[group], worst_pin[group], worst_view[group], worst_flat[group], worst[group]
        }
      }
      untimed = ""
      for (bus in unpaired) untimed = untimed " " bus " " unpaired[bus]
      if (untimed != "") print "boundary_compare: " corner " pins with no constrained path in either session:" untimed
      if (!compared) {
        fail("compared no pin")
        finish()
      }
      printf "boundary_compare: %s %s worst difference %+.2f ps at %s/%s (view %.2f, flat %.2f), %d pins compared, %d over %s ps, %d of them port-timed\n", corner, check, overall, ring_of[overall_key], pin_of[overall_key], slack["view", overall_key], slack["flat", overall_key], compared, over, limit, over_port
      if (over) fail(over " pins differ by more than " limit " ps")
      finish()
    }
  ' "$work/$corner.txt" || failed=1
  if [[ -s $work/$corner.over ]]; then
    echo "boundary_compare: $corner largest differences (ps)"
    sort -g -r "$work/$corner.over" |
      awk 'NR <= 20 {printf "  %-32s %+8.2f  view %8.2f  flat %8.2f %s\n", $2, $3, $4, $5, $6}'
  fi
done
if [[ $failed != 0 ]]; then
  echo "boundary_compare: FAIL" >&2
  exit 1
fi
echo "boundary_compare: PASS"
