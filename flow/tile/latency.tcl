source $::env(TILE_ROOT)/flow/common/checks.tcl

# CLOCK LATENCY OF THE TILE'S REGISTERS
# The mean clock arrival at the tile's registers after its clk pin, in ps,
# at one corner a session, on the routed tile with the views' extraction.
# The tile's SDC counts its port budgets from that mean, and the top places
# each tile by it (flow/top/eco_trim.tcl, flow/top/final.tcl). Each register
# counts at the middle of its earliest and latest rising arrival, as the
# port budgets place a register. The views' clock-tree arcs give only the
# earliest and the latest register, at the bounds of the clock pin's slew.
# As in the views, no driving cell stands at clk, whose delay the top's
# arrival at a tile's clk pin already holds: the pin takes the slew that
# the top's pin buffer gives it, 47 to 48 ps at SS and 23 to 24 ps at FF.
set corner $::env(TILE_LATENCY_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
define_corners $corner
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}
read_db $::env(TILE_BUILD)/6_final.odb
read_spef $::env(TILE_BUILD)/fse_tile_$corner.spef
set ::clock_tree_built 1
set ::tile_views 1
set ::SIGNOFF_MODE func
flow_read_sdc $::env(SDC_FILE)
set_input_transition [dict get {slow 47.5 fast 23.5} $corner] [get_ports clk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    error "latency: [get_full_name $pin] has no rising clock arrival"
  }
  return [expr {([$early arrival] + [$late arrival]) / 2.0}]
}
set origin [mid_arrival [sta::find_pin clk]]
puts [format "latency: %s clk pin at %.2f ps" $corner [sta::time_sta_ui $origin]]
set sum 0.0
set count 0
set low ""
set high ""
foreach pin [all_registers -clock clk -clock_pins] {
  set latency [sta::time_sta_ui [expr {[mid_arrival $pin] - $origin}]]
  set sum [expr {$sum + $latency}]
  incr count
  if {$low eq "" || $latency < $low} {set low $latency}
  if {$high eq "" || $latency > $high} {set high $latency}
}
if {$count == 0} {
  error "latency: clk reaches no register"
}
set mean [expr {$sum / $count}]
puts [format "latency: %s mean %.2f ps over %d registers (%.1f to %.1f)" $corner $mean $count $low $high]
set out [open $::env(TILE_BUILD)/fse_tile_latency_$corner.txt w]
puts $out [format "%.3f" $mean]
close $out
