source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/top/reports.tcl
set ::clock_tree_built 1
top_open $::env(TOP_BUILD)/4_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ROUTING RESOURCES
# TOP_GRT_ADJUSTMENT gives a layer and its capacity reduction in pairs.
foreach {layer adjustment} $::env(TOP_GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow left after the router's own iterations stops the stage, after the
# database is written for the congestion map. The extra iterations are
# capped, because the router reports nothing until they end and took one
# to two minutes each on the top (top-09).
proc route_or_stop {label} {
  set rpt $::env(TOP_BUILD)/reports/5_1_congestion_$label.rpt
  file delete $rpt
  if {$label eq "first"} {
    global_route -congestion_report_file $rpt -allow_congestion -verbose \
      -congestion_iterations $::env(TOP_GRT_ITERATIONS)
  } else {
    global_route -end_incremental -congestion_report_file $rpt -allow_congestion
  }
  if {[file exists $rpt] && [file size $rpt] > 0} {
    write_db $::env(TOP_BUILD)/5_1_grt_overflow.odb
    error "global_route: overflow after $label, see $rpt"
  }
}

pin_access
route_or_stop first
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
route_or_stop design

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
route_or_stop timing

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.log

# CHECKS
global_connect

# REPORTS
estimate_parasitics -global_routing
top_reports 5_1_grt

write_db $::env(TOP_BUILD)/5_1_grt.odb
