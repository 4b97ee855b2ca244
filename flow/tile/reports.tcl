# Timing paths and a summary of a stage, under reports/STEM_*.
proc tile_reports {stem} {
  set reports $::env(TILE_BUILD)/reports
  file mkdir $reports

  # PATHS
  set rpt $reports/${stem}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $rpt
  report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
    -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1 >> $rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt

  # CELLS
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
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

  # SLACK BY CORNER
  set summary [open $reports/${stem}_summary.txt w]
  puts $summary [format "cells %d\nflops %d\nslvt_cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nutilization_pct %.1f" \
    $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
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
