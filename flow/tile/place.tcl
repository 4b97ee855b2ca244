source $::env(TILE_ROOT)/flow/tile/open.tcl
tile_open $::env(TILE_BUILD)/3_1_global_place.odb
set reports $::env(TILE_BUILD)/reports
file mkdir $reports

estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100 -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
flow_check_supplies
flow_check_constraints

# REPORTS
estimate_parasitics -placement
set rpt $reports/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $rpt
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1 >> $rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt

set summary [open $reports/3_place_summary.txt w]
set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  }
  if {[string match $::env(TILE_SLVT_CELLS) [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "cells %d\nflops %d\nslvt_cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nutilization_pct %.1f" \
  $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $reports/3_place_summary.txt]

write_db $::env(TILE_BUILD)/3_place.odb
write_verilog $::env(TILE_BUILD)/3_place.v
