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

# WEST OF THE SPINE
# The AHB-Lite wires cross the rotor column from the west edge. In top-12
# most of them ran along the channels between the tile rows on M2 to M4
# (hrdata[3] 133 um on M2), whose resistance gave up to 586 ps of slew at
# the pins, and no repeater can stand there. M2 to M5 are closed west of
# the spine, so that they cross the tiles on M6.
set block [ord::get_db_block]
set west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_tile" && [$inst getOrient] eq "R0"} {
    set west [expr {max($west, [[$inst getBBox] xMax])}]
  }
}
set west [expr {$west - [ord::microns_to_dbu 0.5]}]
foreach layer {M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $west [[$block getDieArea] yMax]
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
