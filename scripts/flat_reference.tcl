# PORT REFERENCE IN FLAT TIMING
# Sourced by scripts/flat_timing.sh and scripts/boundary_compare.sh in their
# flat sessions, which read a copy of the top's SDC with every call of
# 'at_mean_arrival' replaced by 'flat_port_reference'. The top's port budgets count from the register
# nearest the mean clock arrival at the top's registers. In the flat
# netlist the tiles' registers are registers of the top too, and they moved
# that mean 51 ps later at SS on top-22's routed database (611.0 ps against
# 559.7 ps through the tile views), so the port paths of flat timing counted
# from another reference than the top's sign-off. Here the mean and the
# nearest register are taken over the registers outside the tile instances
# only, each at the middle of its earliest and latest rising clock arrival,
# which is how the sign-off's port budgets place a register; the flat
# session's one corner is the only one.
proc flat_port_reference {clock_name} {
  set clock [get_clocks $clock_name]
  if {![llength $clock]} {
    error "flat_port_reference: no clock $clock_name"
  }
  set_propagated_clock $clock
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    # a pin of a tile's register is named through its tile instance
    if {[string first / [string range $name 0 [string last / $name]-1]] >= 0} continue
    # the sign-off leaves the SRAM macros out of the mean
    if {[get_property [$pin instance] ref_name] eq "fakeram7_64x256"} continue
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} continue
    dict set latencies $name [list $pin [expr {([$early arrival] + [$late arrival]) / 2.0}]]
  }
  if {![dict size $latencies]} {
    error "flat_port_reference: $clock_name reaches no register of the top's own"
  }
  set sum 0.0
  dict for {name entry} $latencies {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set best ""
  dict for {name entry} $latencies {
    lassign $entry pin latency
    set off [expr {abs($latency - $mean)}]
    if {$best eq "" || $off < $best_off || ($off == $best_off && $name < $best)} {
      set best $name
      set best_off $off
      set best_pin $pin
    }
  }
  set ::flat_reference($clock_name) [list $best [sta::time_sta_ui $mean]]
  puts [format "flat_port_reference: %s mean %.2f ps over %d registers of the top, reference %s" \
    $clock_name [sta::time_sta_ui $mean] [dict size $latencies] $best]
  return [list -clock $clock_name -reference_pin $best_pin]
}
