source $::env(TOP_ROOT)/flow/top/open.tcl
set ::clock_tree_built 1
top_open $::env(TOP_BUILD)/5_1_grt.odb
set_propagated_clock [all_clocks]
set reports $::env(TOP_BUILD)/reports
if {![grt::have_routes]} {
  error "detail_route: 5_1_grt.odb has no global routes"
}

# DETAILED ROUTE
# The router stops after TOP_DRT_END_ITER iterations: the tile's last
# markers stayed for dozens of them (tile-08), and what is left is judged
# at sign-off. Signals stay on M2 to M7, with M1 only for pin access. M8 and M9 carry
# the supply mesh and the bumps.
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $reports/5_2_maze.log -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TOP_DRT_END_ITER)

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_DRT_END_ITER)
  incr rounds
}
check_antennas -report_file $reports/5_2_antennas.log
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}

# FILL
# Every free site gets a filler cell, so that the wells and rails run
# unbroken along each row.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
top_global_connect

write_db $::env(TOP_BUILD)/5_route.odb
