source $::env(TILE_ROOT)/flow/tile/open.tcl
source $::env(TILE_ROOT)/flow/tile/reports.tcl
source $::env(TILE_ROOT)/flow/tile/physical.tcl
set ::clock_tree_built 1
tile_open $::env(TILE_BUILD)/5_4_eco.odb
set_propagated_clock [all_clocks]
global_connect
flow_check_supplies

# DATABASE, DEF AND NETLIST
# The DEF goes to the flow's results folder, because the layer map that
# streams the GDS finds its LEFs relative to the DEF. Both are written
# before extraction, which drops the router's patches.
write_db $::env(TILE_BUILD)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(TILE_BUILD)/6_final.v -remove_cells [tile_physical_masters]

# EXTRACTION
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TILE_BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TILE_BUILD)/6_final.spef
}

# REPORTS
tile_reports 6_final
report_clock_skew -setup >> $::env(TILE_BUILD)/reports/6_final_timing.rpt
report_clock_skew -hold >> $::env(TILE_BUILD)/reports/6_final_timing.rpt
report_clock_latency >> $::env(TILE_BUILD)/reports/6_final_timing.rpt
