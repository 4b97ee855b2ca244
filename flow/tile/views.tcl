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
# The functional mode, with no driving cell on any input: write_timing_model
# would count a driver's delay into every arc. write_timing_model sets the
# SDC's derates aside, so the top derates each delay arc once, as it derates
# each cell of the flat netlist; the check arcs take them below. The SDC is
# read before the clock is propagated, so that its port delays count from
# the ideal clock edge rather than from the register nearest the mean
# arrival: the arcs count from the clk pin either way, and the derates'
# share of each check is then the tile's alone.
set ::clock_tree_built 0
set ::tile_views 1
set ::SIGNOFF_MODE func
flow_read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# OUTPUT LOADS
# write_timing_model adds its load axis to the arrival at each output, and
# that arrival already holds the SDC's 10 fF port load, so the load would
# count twice (11 ps on tout_data[7] at FF, 22 ps at SS). Every view takes
# the port load off and reads the parasitics again, because the SDC has
# timed the nets with it and set_load alone does not reach them. Until
# release 1.1 the slow and typical views kept it as setup margin on the
# paths out of the tile; the top's sign-off and flat timing then differed
# by up to 40 ps on those paths (top-22, scripts/boundary_compare.sh).
set_load 0 [all_outputs]
read_parasitics $source $spef

# PIN SLEW BOUNDS
# Each view holds for any placement whose pin slews lie within these ranges
# (ps). The upper bounds are written into the view as max_transition, so the
# top's repair and sign-off hold every tile pin to them at each corner. Each
# clock pin is driven by a BUFx4 about 3 um away, which gives 47 to 48 ps at
# SS, 31 to 32 at TT and 23 to 24 at FF into the pin's 12.7 fF and that wire
# (rising, input slew 5 to 60 ps), and the upper clock bounds leave 6 to 8
# ps over that. Data pins are held to 250 ps, under the kit's 320, so that
# the setup of every input is not set by the slowest broadcast pin (290.8 ps
# on ring 4's cfg_wdata[7] at SS in top-18). They keep it at every corner,
# because a long spine wire's slew changes little with the corner. The lower
# bounds are physical. The clock's is that BUFx4 with no wire and a 5 ps
# input (falling, 36.4, 25.3 and 19.3 ps). The data's is the kit's strongest
# inverter (CKINVDCx16) with no wire into the smallest data pin (1.7 fF),
# 3.0 to 2.4 ps, extrapolated below the Liberty tables.
set pin_slews {
  slow {data {2 250} clock {35 55}}
  typ  {data {2 250} clock {25 40}}
  fast {data {2 250} clock {19 30}}
}
lassign [dict get $pin_slews $corner data] data_sharp data_slow
lassign [dict get $pin_slews $corner clock] clock_sharp clock_slow

# CHARACTERIZATION
# write_timing_model writes each check and clock-tree arc as a single value
# at the session's pin slews. The late case (slowest clock) gives hold,
# removal, the latest clock-tree arc and the latest clock-to-output; the
# early case (sharpest clock) gives setup, recovery and the earliest of
# both. The clock pin stays at its bound in each case. The checks are
# written as tables over the data pin's slew, one model a point, so that the
# top reads each input at its own slew: at the bounds alone a view read up
# to 40 ps apart from the flat netlist at the worst input (tile14 at SS:
# setup 17.6 ps inside the tile at 2 ps of data slew, -23.1 ps at 250 ps).
set data_points [dict get {slow {2 30 80 160 250} typ {2 30 80 160 250} fast {2 30 80 160 250}} $corner]
if {[lindex $data_points 0] != $data_sharp || [lindex $data_points end] != $data_slow} {
  error "views: the data slew points $data_points do not span the bounds $data_sharp to $data_slow"
}
proc write_case {case data_slew clock_slew} {
  global corner dir
  set_input_transition $data_slew [all_inputs -no_clocks]
  set_input_transition $clock_slew [get_ports clk]
  puts [format "views: %s %s clock (data %s ps, clock %s ps)" $corner $case $data_slew $clock_slew]
  set lib $dir/fse_tile_${corner}_${case}_clock_data$data_slew.lib
  write_timing_model -library_name fse_tile_$corner $lib
  set in [open $lib]
  set lines [split [read $in] \n]
  close $in
  file delete $lib
  return $lines
}
set clock_of [dict create late $clock_slow early $clock_sharp]
foreach case {late early} {
  foreach point $data_points {
    dict set model $case $point [write_case $case $point [dict get $clock_of $case]]
  }
}
# The delay arcs do not depend on the data pins' slew; they come from the
# bound of each case.
set late [dict get $model late $data_sharp]
set early [dict get $model early $data_slow]

# DERATES ON THE CHECKS
# write_timing_model leaves the SDC's derates out of every arc, and the top
# derates cell and net delays but not the check arcs. Flat, a path into the
# tile takes the late derate on its data and the early one on the capture
# clock inside the tile (setup), or the reverse (hold), so a view without
# them read up to 27 ps optimistic for setup at SS (tile14; tile15's
# cfg_wdata[2]: the setup arc is the data delay less the clock insertion
# plus the flop's setup, -30.5 ps undated and -7.5 ps derated). Each check arc is moved by
# what the derates take from its input's worst path, per data edge and
# slew point: the slack of that path with and without the derates, with
# the input delay counted from the ideal clock edge (above), so that only
# the tile's part of the path is derated.
set check_ports [all_inputs -no_clocks]
proc check_slacks {case data_slew clock_slew} {
  global check_ports
  set_input_transition $data_slew $check_ports
  set_input_transition $clock_slew [get_ports clk]
  set side [expr {$case eq "early" ? "max" : "min"}]
  set slacks {}
  foreach port $check_ports {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set slacks [get_full_name $port] $edge [sta::time_sta_ui [[lindex $ends 0] slack]]
      }
    }
  }
  return $slacks
}
foreach case {early late} {
  foreach point $data_points {
    dict set derated $case $point [check_slacks $case $point [dict get $clock_of $case]]
  }
}
unset_timing_derate
foreach case {early late} {
  foreach point $data_points {
    dict set undated $case $point [check_slacks $case $point [dict get $clock_of $case]]
  }
}
set check_shift {}
set shift_max 0
foreach case {early late} {
  foreach point $data_points {
    dict for {port edges} [dict get $derated $case $point] {
      dict for {edge slack} $edges {
        if {![dict exists $undated $case $point $port $edge]} {
          error "views: $port $edge has a $case path at $point ps with the derates and none without"
        }
        set move [expr {[dict get $undated $case $point $port $edge] - $slack}]
        if {$move < -0.01} {
          error "views: the derates give $port $edge [format %.2f [expr {-$move}]] ps back in the $case case at $point ps"
        }
        dict set check_shift $case $port $edge $point $move
        set shift_max [expr {max($shift_max, $move)}]
      }
    }
  }
}
puts [format "views: %s check arcs moved by the derates, up to %.1f ps" $corner $shift_max]
set_input_transition $data_slow $check_ports
set_input_transition $clock_sharp [get_ports clk]

# MERGE
# The cases differ only in table values. Each timing group is taken whole
# from the case that its type names. Clock-to-output comes from the late
# case, but from the early one in the fast view, which the top times hold
# with. A check's scalar becomes a table over the data pin's slew, from the
# case's models at the slew points, each value with its derate share.
set output_case [expr {$corner eq "fast" ? "early" : "late"}]
set case_of [dict create \
  hold_rising late hold_falling late removal_rising late removal_falling late max_clock_tree_path late \
  setup_rising early setup_falling early recovery_rising early recovery_falling early min_clock_tree_path early \
  rising_edge $output_case falling_edge $output_case]
set check_types {hold_rising hold_falling removal_rising removal_falling setup_rising setup_falling recovery_rising recovery_falling}
foreach case {late early} {
  foreach point $data_points {
    if {[llength [dict get $model $case $point]] != [llength $late]} {
      error "views: the $case case at $point ps has [llength [dict get $model $case $point]] lines, the bound [llength $late]"
    }
  }
}
set template view_data_slew
set data_pins [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set pin ""
set type ""
set constraint ""
set checks_moved 0
set template_written 0
set lines {}
set index -1
foreach late_line $late early_line $early {
  incr index
  if {[regexp {^\s*bus\(} $late_line]} {
    set pin ""
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $late_line -> pin] || [regexp {^\s*timing\(\)} $late_line]} {
    set type ""
  }
  regexp {timing_type : (\S+);} $late_line -> type
  set line $late_line
  set differs [expr {$late_line ne $early_line}]
  foreach case {late early} {
    foreach point $data_points {
      if {[lindex [dict get $model $case $point] $index] ne $late_line} {
        set differs 1
      }
    }
  }
  if {$differs} {
    if {![dict exists $case_of $type] || ![regexp {^\s*values\(} $late_line]} {
      error "views: the cases differ outside a known arc of pin $pin: $late_line"
    }
    if {[dict get $case_of $type] eq "early"} {
      set line $early_line
    }
  }
  if {!$template_written && [regexp {^(\s*)type \(} $line -> indent]} {
    lappend lines "${indent}lu_table_template($template) \{"
    lappend lines "${indent}  variable_1 : constrained_pin_transition;"
    lappend lines "${indent}  index_1(\"[join $data_points {, }]\");"
    lappend lines "${indent}\}"
    set template_written 1
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge] && $type in $check_types} {
    set constraint $edge
    lappend lines "${indent}${edge}_constraint($template) \{"
    lappend lines "${indent}  index_1(\"[join $data_points {, }]\");"
    continue
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line] && $type in $check_types} {
    error "views: the $type arc of $pin is not a scalar: $line"
  } elseif {[regexp {^\s*values\(} $line] && $type in $check_types} {
    set case [dict get $case_of $type]
    regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail
    set table {}
    foreach point $data_points {
      if {![dict exists $check_shift $case $pin $constraint $point]} {
        error "views: no derate shift for the $type $constraint arc of $pin at $point ps"
      }
      set point_line [lindex [dict get $model $case $point] $index]
      if {![regexp {^\s*values\("([^",]*)"\);} $point_line -> value]} {
        error "views: the $type $constraint arc of $pin at $point ps is not a scalar: $point_line"
      }
      lappend table [format %.5f [expr {[string trim $value] + [dict get $check_shift $case $pin $constraint $point]}]]
    }
    set line $head[join $table {, }]$tail
    incr checks_moved
  }
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin eq "clk"} {
      lappend lines "${indent}max_transition : $clock_slow;"
    } elseif {$pin in $data_pins} {
      lappend lines "${indent}max_transition : $data_slow;"
    }
  }
}

if {!$template_written} {
  error "views: found no place for the table template"
}
if {$checks_moved == 0} {
  error "views: no check arc was written"
}
puts "views: $checks_moved check tables over [llength $data_points] data slews, with the derates"

# EARLY OUTPUT ARCS AT FF
# write_timing_model writes one clock-to-output arc, from the latest arrival.
# The fast view is what the top times hold with, so there each arc is moved
# down to the earliest arrival at its output, found as the model finds it:
# from a register, without derates, in the early case that the arcs come
# from. At FF the top's setup through these arcs then counts from the
# earliest arrival too.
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
  set lines $edited
  if {$moved != $tables} {
    error "views: moved $moved of $tables clock-to-output tables"
  }
  puts "views: $moved clock-to-output tables moved to the earliest arrival"
}

# VIEWS
set out [open $dir/fse_tile_$corner.lib w]
puts -nonewline $out [join $lines \n]
close $out
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/fse_tile.lef
}
