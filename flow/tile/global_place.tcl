source $::env(TILE_ROOT)/flow/tile/open.tcl
source $::env(TILE_ROOT)/flow/common/scan.tcl
source $::env(TILE_ROOT)/flow/common/slices.tcl
tile_open $::env(TILE_BUILD)/2_floorplan.odb

# SLICES
# A wirelength-driven first placement gives each register bus its column.
# Its initial step alone pulls everything to the pins, so it runs in full.
# The buses then go into bit slices, FIRM, and the logic is placed around them.
global_placement -density $::env(TILE_PLACE_DENSITY)
set slice_flops [slice_place $::env(TILE_SLICES)]
puts "global_place: $slice_flops flops in slices"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TILE_PLACE_DENSITY)

# SCAN CHAINS
set scan_inputs {}
set scan_outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    lappend scan_outputs [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]
set scan_outputs [lsort -dictionary $scan_outputs]
set lengths [scan_stitch [scan_flops] $scan_inputs $scan_outputs]
puts "global_place: scan chains of $lengths flops"

# CHECKS
global_connect
flow_check_supplies
flow_check_constraints

write_db $::env(TILE_BUILD)/3_1_global_place.odb
