# Opens a stage's input database with both corners, the SDC and the wire models.
proc top_open {odb {spef ""}} {
  top_read $odb
  top_constrain $spef
}

proc top_read {odb} {
  source $::env(TOP_ROOT)/flow/common/liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Repair keeps to the synthesis cell set, and flops and clock cells stay LVT.
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
}

# PORT BUDGET REFERENCE
# The SDC takes the register nearest the mean clock arrival as its port
# budgets' reference when it is read, so a routed database gets its SPEF
# first, as sign-off reads it, and again after the SDC for its port loads.
# Read after the SDC, on zero wires, top-26's final session took a word-gate
# register that the SPEF put 56.7 ps after the mean at SS, and read -24.4
# ps of setup where sign-off read +5.9.
proc top_constrain {{spef ""}} {
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
  read_sdc $::env(SDC_FILE)
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    top_check_reference
  }
}

# Each reference pin must lie within TOP_REFERENCE_TOLERANCE ps as near its
# clock's mean arrival, at its worst corner, as the register that the SDC
# would take on the parasitics just read.
proc reference_offset {clock pin} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set worst 0.0
  dict for {corner time} [dict get $times $clock] {
    set worst [expr {max($worst, 1e12 * abs($time - [dict get $means $corner]))}]
  }
  return $worst
}

proc top_check_reference {} {
  if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
    error "top_open: the SDC chose no port budget reference on a routed database"
  }
  set chosen [array get ::clock_arrival::chosen]
  foreach {key pin} $chosen {
    set clock [lindex [split $key ,] 0]
    set offset [reference_offset $clock $pin]
    set best [reference_offset $clock [lindex [at_mean_arrival $clock] end]]
    puts [format "top_open: %s budgets from %s, %.1f ps from the mean (nearest register %.1f ps)" \
      $clock [sta::get_full_name $pin] $offset $best]
    if {$offset - $best > $::env(TOP_REFERENCE_TOLERANCE)} {
      error [format "top_open: %s's reference %s lies %.1f ps from the mean, the nearest register %.1f ps" \
        $clock [sta::get_full_name $pin] $offset $best]
    }
  }
}

proc top_write {stem} {
  write_db $::env(TOP_BUILD)/$stem.odb
}

# SUPPLY CONNECTIONS
# global_connect skips dont_touch cells (ODB-0383), and the tile branch and
# the clock delay stages are dont_touch from the tree stage on, so their
# supply pins were on no net in top-25's sign-off (72 pins). The mark is
# lifted around the connection.
proc top_global_connect {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
