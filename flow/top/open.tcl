# Opens a stage's input database with both corners, the SDC and the wire models.
proc top_open {odb} {
  source $::env(TOP_ROOT)/flow/common/liberty.tcl
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Repair keeps to the synthesis cell set, and flops and clock cells stay LVT.
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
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
