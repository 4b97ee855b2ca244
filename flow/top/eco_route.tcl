source $::env(TOP_ROOT)/flow/top/open.tcl
set ::clock_tree_built 1
top_open $::env(TOP_BUILD)/5_4_eco_placed.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# DETAILED ROUTE AFTER THE ECO
# On a database with wires the router's first iterations run in incremental
# mode: only nets without wires are routed, and every region is checked.
# Only the first of them takes such nets from their guides; a step session
# that began with a repair pass routed none of them in 58 min (top-12). The
# router stops after TOP_ECO_DRT_END_ITER iterations.
detailed_route -output_drc $reports/5_5_eco_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ECO_DRT_END_ITER)
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

# ANTENNAS, FILL
check_antennas -report_file $reports/5_5_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(TOP_BUILD)/5_5_eco.odb
