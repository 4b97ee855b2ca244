# Opens a stage's input database with both corners, the SDC and the wire models.
source $::env(TILE_ROOT)/flow/common/checks.tcl

proc tile_open {odb} {
  source $::env(TILE_ROOT)/flow/common/liberty.tcl
  read_db $odb
  flow_read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Repair keeps to the synthesis cell set, and flops and clock cells stay LVT.
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
}

proc tile_write {stem} {
  write_db $::env(TILE_BUILD)/$stem.odb
}
