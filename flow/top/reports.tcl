# Timing paths and a summary of a stage, under reports/STEM_*.
proc top_reports {stem} {
  set reports $::env(TOP_BUILD)/reports
  file mkdir $reports

  # PATHS
  set rpt $reports/${stem}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
  report_clock_skew -setup >> $rpt
  report_clock_skew -hold >> $rpt

  # CELLS
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isSequential]} {
      incr flops
    }
    if {[string match $::env(TOP_SLVT_CELLS) [$master getName]]} {
      incr slvt
    }
  }

  # SLACK BY CORNER
  set summary [open $reports/${stem}_summary.txt w]
  puts $summary [format "cells %d\nflops %d\nslvt_cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f" \
    $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $area]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $summary [format "setup_wns_%s_ps %.1f\nsetup_tns_%s_ps %.1f\nhold_wns_%s_ps %.1f\nhold_tns_%s_ps %.1f" \
      $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $summary
  puts [exec cat $reports/${stem}_summary.txt]
}

# Mean clock arrival, in ps, at the rising clock pins of the given cells, per corner.
proc top_mean_arrival {clock pins} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} continue
    dict for {corner time} [dict get $times $clock] {
      dict incr counts $corner
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + [sta::time_sta_ui $time]}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}

# Clock arrival, in ps, at one pin, per corner.
proc top_pin_arrival {clock name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "reports: no pin $name"
  }
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner time} [dict get $times $clock] {sta::time_sta_ui $time}]
}
