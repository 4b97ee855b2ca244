source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/top/reports.tcl
set ::clock_tree_built 1

# LOG
proc note {text} {
  global log eco_tag
  puts $log $text
  flush $log
  puts "$eco_tag: $text"
}
proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    note [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}

# OPEN WITH PARASITICS
# The routed top's SPEF at each corner. A net that an edit changed keeps
# its extracted wire: a pin taken off it leaves its node as a plain wire
# node, and a pin put on it sits beside a pin that was there.
proc eco_open {tag stem odb spef} {
  global block reports log eco_tag eco_stem
  set eco_tag $tag
  set eco_stem $stem
  top_open $::env(TOP_BUILD)/$odb $::env(TOP_BUILD)/$spef
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set reports $::env(TOP_BUILD)/reports
  file mkdir $reports
  set log [open $reports/$stem.txt w]
  eco_slack "extracted"
}

# STATE BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_begin {} {
  global block before pins_before
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  remove_fillers
  global_route -start_incremental
}

# GEOMETRY
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_centre {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [centre [sta::sta_to_db_pin $pin]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[sta::pin_direction $pin] eq "output"} {
      return $pin
    }
  }
  foreach port [get_ports -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [sta::find_pin [get_full_name $port]]
    }
  }
  return ""
}

# BUFFERS
# Inserts a buffer and returns its database name. insert_buffer ignores
# -net and the names given for a single load pin, so the new buffer is found
# as the driver of a load pin's net afterwards.
set eco_index 0
proc eco_buffer {cell net loads location} {
  global eco_index
  incr eco_index
  set args [list -buffer_cell $cell -net $net -location $location \
    -buffer_name eco_$eco_index -net_name eco_${eco_index}_net]
  if {[llength $loads] > 0} {
    lappend args -load_pins $loads
    set probe [lindex $loads 0]
  } else {
    set probe ""
    foreach pin [get_pins -of_objects $net] {
      if {[sta::pin_direction $pin] eq "input"} {
        set probe $pin
        break
      }
    }
  }
  insert_buffer {*}$args
  set iterm [sta::sta_to_db_pin $probe]
  return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}
# A buffer is first bypassed, its loads moved to its input net, so that the
# change can be undone; a bypassed buffer that stays so is then destroyed.
proc bypass_buffer {name {only ""}} {
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && ($only eq "" || $iterm eq $only)} {
      $iterm disconnect
      $iterm connect $input
      lappend moved $iterm
    }
  }
  return [list $output $moved]
}
proc buffer_loads {name} {
  global block
  set inst [$block findInst $name]
  return [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
}
proc restore_buffer {bypass} {
  lassign $bypass output moved
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
}
proc destroy_buffer {name} {
  global block
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# CLOCK ARRIVALS
# Arrival of the active clock edge at a register's clock pin, per corner,
# midway between early and late, as the SDC's port budgets take it.
proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $times clk] {sta::time_sta_ui $time}]
}
proc all_clock_means {} {
  sta::worst_slack_cmd max
  set sums {}
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in {fse_tile fakeram7_64x256}} continue
    set times [clock_arrival $pin]
    if {$times eq ""} continue
    incr count
    dict for {corner time} $times {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# PORT REGISTERS
# The clk registers that the stream ports reach or are reached from, as
# the port budgets count: the stream inputs and outputs and the clk scan
# ports.
proc port_register_pins {} {
  set registers {}
  set inputs [get_ports {cur_valid cur_data* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
  set outputs [get_ports {cur_ready res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
  set cells {}
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [[$end pin] instance]
  }
  foreach end [sta::find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
                 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      lappend cells [$start instance]
    }
  }
  foreach cell $cells {
    if {[[$cell cell] name] in {fse_tile fakeram7_64x256}} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $registers]
}

# The worst port register at each corner: {corner {offset pin}}.
proc port_spread {} {
  global port_pins
  set means [all_clock_means]
  set worst {}
  foreach pin $port_pins {
    set times [clock_arrival $pin]
    dict for {corner time} $times {
      set offset [expr {$time - [dict get $means $corner]}]
      if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $offset $pin]
      }
    }
  }
  return $worst
}
proc spread_text {worst} {
  set parts {}
  dict for {corner entry} $worst {
    lappend parts [format "%s %+.1f ps at %s" $corner [lindex $entry 0] [get_full_name [lindex $entry 1]]]
  }
  return [join $parts {, }]
}
proc spread_score {worst} {
  set score 0.0
  dict for {corner entry} $worst {
    set score [expr {max($score, abs([lindex $entry 0]))}]
  }
  return $score
}

# SLEW AND SLACK
# Worst slew at a pin, in ps, over the corners loaded in this session: the
# slow corner's, which bounds the typical one.
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
}
proc worst_setup {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc endpoint_slack {pin side} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach end [sta::find_timing_paths -to $pin -path_delay $side -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# REPORT: PORT REGISTERS, CLOCK SLEW, DATA SLEW
# Figures only, for a pass that changes no clock and no data net for them.
proc eco_report_slews {} {
  global port_pins
  set port_pins [port_register_pins]
  note "[llength $port_pins] port registers of clk: [spread_text [port_spread]]"
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in {fse_tile fakeram7_64x256}} continue
    set slew [pin_slew $pin]
    if {$slew > $::env(TOP_ECO_CLOCK_SLEW)} {
      incr count
      note [format "clock pin %s: %.1f ps at the slow corner" [get_full_name $pin] $slew]
    }
  }
  note "$count register clock pins over $::env(TOP_ECO_CLOCK_SLEW) ps at the slow corner"
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::pin_direction $pin] ne "input" || [sta::is_clock $pin]} continue
    set slew [pin_slew $pin]
    if {$slew > 320.0} {
      incr count
      note [format "data pin %s: %.1f ps" [get_full_name $pin] $slew]
    }
  }
  note "$count data pins over 320 ps"
}

# HOLD
# Each hold endpoint below the margin at TOP_ECO_HOLD_CORNERS gets a
# TOP_ECO_HOLD_BUFFER right beside its pin, one at a time and measured, as
# long as its setup slack stays above the setup margin at every corner.
proc hold_ends {} {
  set ends {}
  foreach corner $::env(TOP_ECO_HOLD_CORNERS) {
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(TOP_ECO_HOLD_MARGIN)] {
      dict set ends [get_full_name [$end pin]] [$end pin]
    }
  }
  return [dict values $ends]
}
proc eco_repair_hold {} {
  set hold_added 0
  set hold_left {}
  for {set round 0} {$round < $::env(TOP_ECO_HOLD_ROUNDS)} {incr round} {
    set ends [hold_ends]
    if {[llength $ends] == 0} break
    note "hold round $round: [llength $ends] endpoints below $::env(TOP_ECO_HOLD_MARGIN) ps"
    set changed 0
    foreach pin $ends {
      set name [get_full_name $pin]
      if {$name in $hold_left} continue
      set hold [endpoint_slack $pin min]
      if {$hold eq "" || $hold >= $::env(TOP_ECO_HOLD_MARGIN)} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [$pin is_top_level_port]} {
        lappend hold_left $name
        note [format "hold %s: %.1f ps, an output port: left" $name $hold]
        continue
      }
      set buffer [eco_buffer $::env(TOP_ECO_HOLD_BUFFER) $net $pin [pin_centre $pin]]
      set setup [endpoint_slack $pin max]
      set after [endpoint_slack $pin min]
      if {$setup ne "" && $setup < $::env(TOP_ECO_SETUP_MARGIN)} {
        bypass_buffer $buffer
        destroy_buffer $buffer
        lappend hold_left $name
        note [format "hold %s: %.1f ps, a buffer would leave setup at %.1f ps: left" $name $hold $setup]
        continue
      }
      incr hold_added
      incr changed
      note [format "hold %s: %.1f ps, %s beside it: %.1f ps, setup %.1f ps" $name $hold $buffer $after $setup]
    }
    eco_slack "after hold round $round"
    if {$changed == 0} break
  }
  note "$hold_added hold buffers added, [llength $hold_left] endpoints left"
  eco_slack "after hold"
}

# PLACEMENT OF THE NEW CELLS
# Every cell that was there before is locked while the new ones are
# legalised, and placed again afterwards. Cells named in moved keep their
# new places free of the lock.
proc eco_place {{moved {}}} {
  global block before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# REROUTING
# The nets of new or moved cells and of changed pins lose their wires and
# are routed again by the next stage. An SLVT twin in swapped has the
# outline and pins of the cell it replaces, so a swapped cell in its place
# keeps its wires.
proc eco_finish {odb {swapped {}}} {
  global block before pins_before reports log eco_stem
  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $swapped $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "$moved cells new or moved, [dict size $nets] nets to route again"
  # THE SWAP LIST
  # The incremental global route forgets the wires of every net on a cell
  # whose master changed, even where an SLVT twin keeps the outline and the
  # pins (top-25's third ECO swapped 32 cells, changed no net, and its 46
  # nets lost their wires, so the route took 42 min). When nothing but such
  # swaps changed, the stage writes them to the list beside its database,
  # and the route stage (flow/top/eco_route.tcl) makes them on the routed
  # database that this ECO read, which keeps every wire.
  set list [open $::env(TOP_BUILD)/[file rootname $odb].swaps w]
  if {$moved == 0 && [dict size $nets] == 0} {
    puts $list "swap-only"
    dict for {name master} $swapped {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master} {
        puts $list "$name [[$inst getMaster] getName]"
      }
    }
  } else {
    puts $list "route"
  }
  close $list
  eco_slack "before the route"
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
  close $log
  global_route -end_incremental -congestion_report_file $reports/${eco_stem}_congestion.rpt -allow_congestion
  write_db $::env(TOP_BUILD)/$odb
}
