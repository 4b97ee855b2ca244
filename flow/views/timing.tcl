# ONE CORNER AND ONE MODE
# Every session loads a single corner. With several corners loaded the fast
# timing model took the slow delays.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set name $::env(VIEWS_NAME)
set dir $::env(VIEWS_DIR)
set write $::env(VIEWS_WRITE)
file mkdir $dir

if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
define_corners $corner
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set macro_libraries [expr {[info exists ::env(VIEWS_MACRO_LIBS_$corner)] ? $::env(VIEWS_MACRO_LIBS_$corner) : {}}]
foreach lib [concat $::env($libraries) $macro_libraries] {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)
read_spef -corner $corner $::env(VIEWS_SPEF)

# CONSTRAINTS
# The timing model is written with the clock ports undriven, because
# write_timing_model counts a clock port's driving cell into every arc. The
# SDC drives every input, so its driving cells are kept off the clocks here.
# Sessions that write the SDC read it unchanged.
if {"liberty" in $write} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [get_ports [lindex $args end]] {
      if {[get_full_name $port] in $data_ports} {
        lappend ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s %s %s setup %.1f ps, hold %.1f ps" $name $corner $mode $setup $hold]

# SDC
if {"sdc" in $write} {
  write_sdc -digits 4 $dir/${name}_$mode.sdc.raw
}

# MACROS ON PORT PATHS
# A port whose first or last register stage lies in a macro is timed by that
# macro's model, and its arcs are only as good as that model.
proc macro_ports {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock]} {
        dict set found [get_full_name $port] [$master getName] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock]} {
        dict set found [get_full_name $port] [$master getName] 1
      }
    }
  }
  return $found
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
# The registers that take an input port's data or drive an output port, as
# the latency of their rising clock edge, midway between early and late.
proc port_registers {clock} {
  set registers {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set pins [[$pin instance] pin_iterator]
    while {[$pins has_next]} {
      set clock_pin [$pins next]
      if {[string match */CLK [get_full_name $clock_pin]]} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
    $pins finish
  }
  set arrivals {}
  dict for {label clock_pin} $registers {
    set vertex [lindex [$clock_pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
          lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      lappend arrivals [list $label [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    }
  }
  return $arrivals
}

# OUTPUT LOADS
# write_timing_model adds its load axis to the arrival at each output, so the
# SDC's port load would count twice. The model is written with no port load,
# and the parasitics are read again so that the nets see it.
if {"liberty" in $write} {
  set_load 0 [all_outputs]
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# LIBERTY
# The raw model is finished by flow/views/package.py, which writes the mean
# clock arrival into it and the header.
if {"liberty" in $write} {
  write_timing_model -library_name ${name}_$corner $dir/${name}_$corner.lib.raw

  set facts [open $dir/${name}_$corner.facts w]
  puts $facts [join [list corner $corner] \t]
  puts $facts [join [list setup_ps $setup] \t]
  puts $facts [join [list hold_ps $hold] \t]
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    puts $facts [join [list mean_arrival_ps $clock_name [mean_clock_arrival $clock_name]] \t]
    set arrivals [port_registers $clock_name]
    if {[llength $arrivals]} {
      set times [lmap entry $arrivals {sta::time_sta_ui [lindex $entry 1]}]
      set earliest [lindex [lsort -real -index 1 $arrivals] 0]
      set latest [lindex [lsort -real -index 1 $arrivals] end]
      puts $facts [join [list port_registers $clock_name [llength $times] \
        [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
        [format %.1f [tcl::mathfunc::min {*}$times]] [lindex $earliest 0] \
        [format %.1f [tcl::mathfunc::max {*}$times]] [lindex $latest 0]] \t]
    }
  }
  dict for {port masters} [macro_ports] {
    puts $facts [join [list macro_port $port {*}[dict keys $masters]] \t]
  }

  # DERATES ON THE CHECKS
  # write_timing_model leaves the SDC's derates out of every arc, and a chip
  # derates cell and net delays but not the check arcs of a model, while
  # flat timing derates the block's data path into each port register late
  # and its clock early (setup), or the reverse (hold): the tile's views
  # read 26 to 37 ps optimistic for setup at SS without them (tile15). For
  # each input and data edge, the worst register check's arc, the data
  # delay from the port less the capture clock's delay plus the flop's
  # setup (or the reverse for hold), is taken with and without the derates,
  # and package.py moves the check tables by the difference. The resets'
  # bounded paths into their synchronizers count as checks with no clock.
  proc check_values {} {
    set values {}
    foreach port [all_inputs -no_clocks] {
      foreach side {max min} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
            if {![$end is_check] && ![$end is_path_delay]} continue
            if {[[$end pin] is_top_level_port]} continue
            set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set clock [$end target_clk_delay]
            set value [expr {$side eq "max" ? $delay - $clock + [$end margin] : $clock - $delay + [$end margin]}]
            set key [list [get_full_name $port] [expr {$side eq "max" ? "setup" : "hold"}] $edge]
            if {![dict exists $values $key] || $value > [dict get $values $key]} {
              dict set values $key $value
            }
          }
        }
      }
    }
    return $values
  }
  set derated [check_values]
  unset_timing_derate
  set undated [check_values]
  dict for {key value} $derated {
    if {![dict exists $undated $key]} {
      error "views: [join $key] has a register check with the derates and none without"
    }
    puts $facts [join [list check_shift_ps {*}$key [format %.5f [sta::time_sta_ui [expr {$value - [dict get $undated $key]}]]]] \t]
  }

  # EARLY OUTPUT ARCS
  # write_timing_model gives each output one clock-to-output arc, from the
  # latest arrival. The chip checks hold with the fast model, so there each
  # arc is moved to the earliest arrival, found from the registers without
  # derates, as the model is. package.py applies the shift.
  if {$corner eq "FF"} {
    unset_timing_derate
    set registers [all_registers -clock_pins]
    set arrivals {}
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -from $registers -${edge}_to [all_outputs] \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          dict set arrivals [get_full_name [get_property $end endpoint]] $edge $side \
            [sta::time_sta_ui [$end data_arrival_time]]
        }
      }
    }
    dict for {port edges} $arrivals {
      dict for {edge sides} $edges {
        if {[dict exists $sides min] && [dict exists $sides max]} {
          puts $facts [join [list early_shift_ps $port $edge \
            [format %.5f [expr {[dict get $sides min] - [dict get $sides max]}]]] \t]
        }
      }
    }
  }
  close $facts
}

# ABSTRACT
# Pins and power pins come from here. flow/views/package.py replaces the
# obstructions.
if {"lef" in $write} {
  write_abstract_lef -bloat_occupied_layers $dir/$name.lef.raw
}
