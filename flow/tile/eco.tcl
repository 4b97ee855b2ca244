# ECO ON THE ROUTED TILE: SLVT CELLS ON THE SETUP-FAILING PATHS
# The hold repair at the clock-tree stage puts six or seven buffers on each
# sweep input into the window's input registers, judged on the placement
# estimate. After detailed routing these paths keep about 50 ps of hold
# slack at FF but miss setup at SS (tile-10: -25.0 ps on 54 endpoints).
#
# This stage times the routed tile on its own extraction at both corners
# and swaps LVT cells on each path below TILE_ECO_SETUP_TARGET ps of setup
# slack for their SLVT twins, hold buffers first, one cell at a time. A
# swap stands only if every hold path through the cell keeps
# TILE_ECO_HOLD_MARGIN ps of slack at every corner; otherwise it is undone.
# The twins have the same outline and pins (they differ in the threshold
# implant layers alone), so the wires stay as routed and their extraction
# stays valid. Removing the buffers was tried first: the router, run again
# on the routed tile with 53 nets unrouted, counted 990,910 violations in
# its first iteration and was stopped.
source $::env(TILE_ROOT)/flow/tile/open.tcl
set ::clock_tree_built 1
tile_open $::env(TILE_BUILD)/5_3_route.odb
set_propagated_clock [all_clocks]
set reports $::env(TILE_BUILD)/reports
set block [ord::get_db_block]
set db [ord::get_db]
set setup_target $::env(TILE_ECO_SETUP_TARGET)
set hold_margin $::env(TILE_ECO_HOLD_MARGIN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(TILE_BUILD)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]

# The database name of a pin's instance; a port has none.
proc eco_pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [[$iterm getInst] getName]
}

# The LVT cells on a path, hold buffers first, in path order, each as its
# database name and its timing name.
proc eco_path_cells {path} {
  set hold {}
  set other {}
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [eco_pin_instance $pin]
    if {$name eq "" || $name in $seen} {
      continue
    }
    lappend seen $name
    regexp {^(.*)/[^/]+$} [get_full_name $pin] -> sta_name
    set master [[[ord::get_db_block] findInst $name] getMaster]
    # Flops and clock gates stay LVT, as everywhere in the flow.
    if {![string match *_ASAP7_75t_L [$master getName]] || [$master isSequential] ||
        [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
      continue
    }
    if {[regexp {^hold[0-9]+$} $name]} {
      lappend hold [list $name $sta_name]
    } else {
      lappend other [list $name $sta_name]
    }
  }
  return [concat $hold $other]
}

proc eco_endpoint_slack {pin_name kind} {
  set paths [find_timing_paths -path_delay $kind -to [get_pins $pin_name] -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# The worst hold slack of the paths through a cell's outputs.
proc eco_hold_through {sta_name} {
  set outputs [get_pins -of_objects [get_cells $sta_name] -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# A later search frees the paths of an earlier one, so each search is read
# out into lists before the next.
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $setup_target -sort_by_slack] {
  lappend failing [list [get_full_name [get_property $path endpoint]] [eco_path_cells $path]]
}
puts "eco: [llength $failing] endpoints below a setup slack of $setup_target ps"

# THE SWAPS
set swapped {}
set refused 0
set unmet 0
set log [open $reports/5_4_eco_swaps.txt w]
puts $log "# endpoint cell from to setup_before_ps setup_after_ps hold_after_ps"
foreach failure $failing {
  lassign $failure endpoint cells
  set slack [eco_endpoint_slack $endpoint max]
  foreach cell $cells {
    if {$slack >= $setup_target} {
      break
    }
    lassign $cell name sta_name
    set inst [$block findInst $name]
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    if {![string match *_ASAP7_75t_L $old_name]} {
      continue
    }
    set new_master [$db findMaster [regsub {_L$} $old_name _SL]]
    if {$new_master eq "NULL"} {
      continue
    }
    $inst swapMaster $new_master
    set hold [eco_hold_through $sta_name]
    if {$hold < $hold_margin} {
      $inst swapMaster $old_master
      incr refused
      continue
    }
    set after [eco_endpoint_slack $endpoint max]
    puts $log [format "%s %s %s %s %.1f %.1f %.1f" $endpoint $name $old_name [$new_master getName] $slack $after $hold]
    set slack $after
    lappend swapped $name
  }
  if {$slack < $setup_target} {
    incr unmet
    puts [format "eco: %s stays at %.1f ps" $endpoint $slack]
  }
}
close $log
puts "eco: [llength $swapped] cells swapped to SLVT, $refused swaps undone for hold, $unmet endpoints below the target"
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
global_connect
flow_check_supplies
write_db $::env(TILE_BUILD)/5_4_eco.odb
