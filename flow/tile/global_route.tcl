source $::env(TILE_ROOT)/flow/tile/open.tcl
source $::env(TILE_ROOT)/flow/tile/reports.tcl
set ::clock_tree_built 1
tile_open $::env(TILE_BUILD)/4_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $::env(TILE_BUILD)/reports

# ROUTING RESOURCES
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TILE_GRT_ADJUSTMENT)

# GLOBAL ROUTE
# Global routing stops on any overflow that its own iterations leave.
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.log

# CHECKS
global_connect
flow_check_supplies
flow_check_constraints

# REPORTS
estimate_parasitics -global_routing
tile_reports 5_1_grt
report_clock_skew -setup >> $reports/5_1_grt_timing.rpt
report_clock_skew -hold >> $reports/5_1_grt_timing.rpt

write_db $::env(TILE_BUILD)/5_1_grt.odb
