# SLVT SWAPS ON A ROUTED DATABASE
# LVT cells on each path below a setup target become their SLVT twins,
# hold buffers first, one cell at a time. A swap stands only if every hold
# path through the cell keeps the hold margin at every corner; otherwise it
# is undone. ASAP7's twins have the same outline and pins and differ in the
# threshold implant layers alone, so the wires stay as routed and the
# extraction read before the swaps stays valid. Flops and clock gates stay
# LVT, as everywhere in the flow.
#
# The caller has opened the database with both corners and read each
# corner's parasitics. Extraction drops the router's patches from the
# database in memory (59,737 patch shapes on the tile), so the swaps are
# applied to a fresh copy of the routed database (vt_swap_apply), and the
# database in memory is never written.

proc vt_swap_slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# The database name of a pin's instance; a port has none.
proc vt_swap_pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [[$iterm getInst] getName]
}

# The LVT cells on a path, hold buffers first, in path order, each as its
# database name and its timing name.
proc vt_swap_path_cells {path} {
  set hold {}
  set other {}
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [vt_swap_pin_instance $pin]
    if {$name eq "" || $name in $seen} {
      continue
    }
    lappend seen $name
    regexp {^(.*)/[^/]+$} [get_full_name $pin] -> sta_name
    set master [[[ord::get_db_block] findInst $name] getMaster]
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

proc vt_swap_endpoint_slack {pin_name} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# The worst hold slack of the paths through a cell's outputs.
proc vt_swap_hold_through {sta_name} {
  set outputs [get_pins -of_objects [get_cells $sta_name] -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Swaps toward setup_target (ps) with hold_margin (ps), writes one line for
# each swap to log_file, and returns the swaps as pairs of instance and
# new master.
proc vt_swap {setup_target hold_margin log_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  puts [format "vt_swap: before, setup %.1f ps, hold %.1f ps" [vt_swap_slack max] [vt_swap_slack min]]

  # A later search frees the paths of an earlier one, so each search is
  # read out into lists before the next.
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $setup_target -sort_by_slack] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [vt_swap_path_cells $path]]
  }
  puts "vt_swap: [llength $failing] endpoints below a setup slack of $setup_target ps"

  set swapped {}
  set refused 0
  set unmet 0
  set log [open $log_file w]
  puts $log "# endpoint cell from to setup_before_ps setup_after_ps hold_after_ps"
  foreach failure $failing {
    lassign $failure endpoint cells
    set slack [vt_swap_endpoint_slack $endpoint]
    foreach cell $cells {
      if {$slack >= $setup_target} {
        break
      }
      lassign $cell name sta_name
      set inst [$block findInst $name]
      set old_master [$inst getMaster]
      set old_name [$old_master getName]
      # An earlier swap for another endpoint may have taken it already.
      if {![string match *_ASAP7_75t_L $old_name]} {
        continue
      }
      set new_master [$db findMaster [regsub {_L$} $old_name _SL]]
      if {$new_master eq "NULL"} {
        continue
      }
      $inst swapMaster $new_master
      set hold [vt_swap_hold_through $sta_name]
      if {$hold < $hold_margin} {
        $inst swapMaster $old_master
        incr refused
        continue
      }
      set after [vt_swap_endpoint_slack $endpoint]
      puts $log [format "%s %s %s %s %.1f %.1f %.1f" $endpoint $name $old_name [$new_master getName] $slack $after $hold]
      set slack $after
      lappend swapped [list $name [$new_master getName]]
    }
    if {$slack < $setup_target} {
      incr unmet
      puts [format "vt_swap: %s stays at %.1f ps" $endpoint $slack]
    }
  }
  close $log
  puts "vt_swap: [llength $swapped] cells swapped to SLVT, $refused swaps undone for hold, $unmet endpoints below the target"
  puts [format "vt_swap: after, setup %.1f ps, hold %.1f ps" [vt_swap_slack max] [vt_swap_slack min]]
  return $swapped
}

# Applies the swaps to a fresh copy of the routed database and writes it.
proc vt_swap_apply {source swaps target} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $source
  set block [[$copy getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [$copy findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "vt_swap: cannot swap $name to $master_name in $source"
    }
    $inst swapMaster $master
  }
  odb::write_db $copy $target
  puts "vt_swap: [llength $swaps] swaps written to $target"
}
