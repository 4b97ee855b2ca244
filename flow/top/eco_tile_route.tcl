source $::env(TOP_ROOT)/flow/top/open.tcl
set ::clock_tree_built 1
top_open $::env(TOP_BUILD)/5_10_eco_placed.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# DETAILED ROUTE AFTER THE TILE PIN ECO
# As after the first ECO (eco_route.tcl): the router's first iterations
# route only nets without wires and check every region. The first ECO's
# route stopped at iteration 5 with four spacing markers that its last two
# iterations, 22 s each, did not clear (top-17), so this route may run to
# TOP_ECO2_DRT_END_ITER, counted from zero; it stops earlier once no
# marker is left.
detailed_route -output_drc $reports/5_11_eco_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ECO2_DRT_END_ITER)
if {![design_is_routed]} {
  error "eco_tile_route: unrouted nets remain"
}

# ANTENNAS, FILL
check_antennas -report_file $reports/5_11_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(TOP_BUILD)/5_11_eco.odb
