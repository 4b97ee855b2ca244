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
# the pins. M2 to M5 are closed west of the spine, so that they cross the
# tiles on M6.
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
# to two minutes each on the top (top-09). Every round routes the whole
# top, about two minutes: an incremental round that ended congested wrote
# no report and left no routes for the parasitic estimate (EST-0005 in the
# first try of top-16).
proc route_or_stop {label} {
  set rpt $::env(TOP_BUILD)/reports/5_1_congestion_$label.rpt
  file delete $rpt
  if {[catch {global_route -congestion_report_file $rpt -verbose -congestion_iterations $::env(TOP_GRT_ITERATIONS)} message]} {
    write_db $::env(TOP_BUILD)/5_1_grt_overflow.odb
    error "global_route: overflow after $label ($message), see $rpt"
  }
}

pin_access
route_or_stop first

# TILE CLOCK BALANCE
source $::env(TOP_ROOT)/flow/top/tile_branch.tcl
estimate_parasitics -global_routing
top_tile_report 5_1_grt_first
tile_branch_balance $::env(TOP_BUILD)/4_cts_branch_steps.txt $::env(TOP_TILE_OFFSET)

# The swapped masters leave the global-route estimate stale, and
# repair_design then stops with EST-0104 unless the placement estimate is
# taken once before the routes are made again.
estimate_parasitics -placement
detailed_placement
route_or_stop balance
estimate_parasitics -global_routing
top_tile_report 5_1_grt_balance
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
detailed_placement
route_or_stop design

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 30
detailed_placement
route_or_stop timing

# ANTENNAS
# The kit has no antenna diode (GRT-0246), so the check stands alone.
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.log

# CHECKS
top_global_connect

# REPORTS
estimate_parasitics -global_routing
top_reports 5_1_grt
top_tile_report 5_1_grt
# Hold at FF of every endpoint within 80 ps, against which the first ECO's
# extraction measures what detailed routing takes (scripts/hold_loss.py).
report_checks_to_file $reports/5_1_grt_hold_fast.txt -path_delay min -corner fast -group_path_count 400000 \
  -endpoint_path_count 1 -slack_max 80 -format end

write_db $::env(TOP_BUILD)/5_1_grt.odb
