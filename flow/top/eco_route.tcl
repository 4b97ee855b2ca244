source $::env(TOP_ROOT)/flow/top/open.tcl
set ::clock_tree_built 1
set resume [expr {[info exists ::env(TOP_ECO_RESUME)] && $::env(TOP_ECO_RESUME)}]
top_open $::env(TOP_BUILD)/[expr {$resume ? "5_4_eco_round.odb" : "5_3_eco_placed.odb"}]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# RESUME
# A round database carries no markers that the step session reads, so a
# resumed route first checks the whole die again. With no rounds left it
# only finishes the round's database.
if {$resume && $::env(TOP_ECO_DRT_ROUNDS) > 0} {
  set die [$block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $reports/5_4_eco_resume_drc.rpt
}

# DETAILED ROUTE AFTER THE ECO
# The router runs as a step session on the existing wires. A first pass in
# DRC mode moves the pass count off the initial pass, on which an
# incremental pass crashes (initDR_mergeBoundaryPin); it finds no marker,
# since the session reads none from the database. One incremental pass then
# routes the nets without wires and checks every region (58 min on twelve
# threads, top-12), and further passes in DRC mode work only where markers
# lie, the window's offset moving each pass and the costs rising every
# seven. The stock schedule would run three such whole-die passes first.
# Rounds of TOP_ECO_DRT_PASSES passes are each written out.
set shape_cost 8
set marker_cost 32
set pass 0
proc repair_pass {} {
  global pass shape_cost marker_cost
  set offset [expr {-($pass % 7)}]
  set weight [expr {1 + min($pass / 7, 3)}]
  drt::step_dr 7 $offset 8 [expr {$weight * $shape_cost}] $marker_cost [expr {2 * $weight * $shape_cost}] 0.95 0 0
  puts "eco_route: pass $pass, [detailed_route_num_drvs] markers"
  incr pass
}
for {set round 0} {$round < $::env(TOP_ECO_DRT_ROUNDS)} {incr round} {
  detailed_route -single_step_dr -output_drc $reports/5_4_eco_drc_$round.rpt -verbose 1
  if {$round == 0 && !$resume} {
    repair_pass
    drt::step_dr 7 -6 8 [expr {2 * $shape_cost}] $marker_cost [expr {4 * $shape_cost}] 0.95 3 0
    puts "eco_route: incremental pass, [detailed_route_num_drvs] markers"
  }
  for {set step 0} {$step < $::env(TOP_ECO_DRT_PASSES) && [detailed_route_num_drvs] > 0} {incr step} {
    repair_pass
  }
  set markers [detailed_route_num_drvs]
  drt::step_end
  write_db $::env(TOP_BUILD)/5_4_eco_round.odb
  puts "eco_route: round $round written, $markers markers"
  if {$markers == 0} break
}
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

# ANTENNAS, FILL
check_antennas -report_file $reports/5_4_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(TOP_BUILD)/5_route.odb
