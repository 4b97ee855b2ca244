source $::env(TILE_ROOT)/flow/common/checks.tcl

# ONE CORNER
# Each view is written in a session of its own. With several corners
# loaded, the fast view took the slow clock-to-output, which hides hold
# misses at the top.
set corner $::env(TILE_VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
define_corners $corner
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}
# SOURCE
# The routed tile's views come from 6_final with extracted parasitics. Early
# views, from which the top can build its tree before the tile is routed,
# come from 4_cts with the placement estimate that the tile's own clock-tree
# stage used.
set source [expr {[info exists ::env(TILE_VIEW_SOURCE)] ? $::env(TILE_VIEW_SOURCE) : "6_final"}]
set dir [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : $::env(TILE_BUILD)}]
file mkdir $dir
read_db $::env(TILE_BUILD)/$source.odb

# PARASITICS
set spef $dir/fse_tile_$corner.spef
if {$source eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc read_parasitics {source spef} {
  if {$source eq "6_final"} {
    read_spef $spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
read_parasitics $source $spef

# CONSTRAINTS
# The functional mode, with the clock port undriven: write_timing_model
# would count a driver on clk into every arc. write_timing_model sets the
# SDC's derates aside, so the top derates each arc once, as it derates each
# cell of the flat netlist.
set ::clock_tree_built 1
set ::tile_views 1
set ::SIGNOFF_MODE func
flow_read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# OUTPUT LOADS AT FF
# write_timing_model adds its load axis to the arrival at each output, and
# that arrival already holds the SDC's 10 fF port load, so the load counts
# twice (11 ps on tout_data[7] at FF). The fast view takes the port load off
# and reads the parasitics again, because the SDC has timed the nets with it
# and set_load alone does not reach them. The slow and typical views keep
# it: at SS the extra delay (22 ps on tout_data[7]) still covers the later
# launch that the top's clock slew at clk gives the flat netlist, which a
# view written with clk undriven does not see.
if {$corner eq "fast"} {
  set_load 0 [all_outputs]
  read_parasitics $source $spef
}

# VIEWS
write_timing_model -library_name fse_tile_$corner $dir/fse_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/fse_tile.lef
}

# EARLY OUTPUT ARCS AT FF
# write_timing_model writes one clock-to-output arc, from the latest arrival.
# The fast view is what the top times hold with, so there each arc is moved
# down to the earliest arrival at its output, found as the model finds it:
# from a register, without derates. At FF the top's setup through these
# arcs then counts from the earliest arrival too.
if {$corner eq "fast"} {
  unset_timing_derate
  set outputs [get_ports -filter "direction == output" *]
  set arrivals {}
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -path_delay $side -${edge}_to $outputs -group_path_count 100000 -endpoint_path_count 10] {
        set port [get_full_name [$end pin]]
        if {[dict exists $arrivals $port $edge $side] || [[get_property $end startpoint] is_top_level_port]} continue
        dict set arrivals $port $edge $side [sta::time_sta_ui [$end data_arrival_time]]
      }
    }
  }
  set shift {}
  set tables 0
  dict for {port edges} $arrivals {
    dict for {edge sides} $edges {
      if {[dict size $sides] == 2} {
        dict set shift $port $edge [expr {[dict get $sides min] - [dict get $sides max]}]
        incr tables
      }
    }
  }

  set lib $dir/fse_tile_$corner.lib
  set in [open $lib]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set clocked 0
  set table ""
  set moved 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set clocked [expr {$type eq "rising_edge"}]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$clocked && $table ne "" && [dict exists $shift $pin $table] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set offset [dict get $shift $pin $table]
      set line $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $offset}] }] ,]$tail
      set table ""
      incr moved
    }
    lappend edited $line
  }
  set out [open $lib w]
  puts -nonewline $out [join $edited \n]
  close $out
  if {$moved != $tables} {
    error "views: moved $moved of $tables clock-to-output tables"
  }
  puts "views: $moved clock-to-output tables moved to the earliest arrival"
}
