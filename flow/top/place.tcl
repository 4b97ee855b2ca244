source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/common/scan.tcl
top_open $::env(TOP_BUILD)/2_floorplan.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY) -timing_driven

# TIE CELLS
# Synthesis leaves one tie cell for many constant pins; each pin gets its
# own, beside it. Top-11's shared tie nets broke the slew limit.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 $cell/$port
}

# SCAN CHAINS
# Chains 8 to 10 take the clk flops, split by height into equal lengths, and
# chain 11 the hclk flops. A synchronizer's second stage follows its first
# stage in the chain, so that the first stage feeds that flop alone and no
# chain ends on it.
proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc stitch_domain {flops chains} {
  global block
  set second {}
  set by_y {}
  foreach inst $flops {
    if {[regexp {^(.*u_sync_\w+)\.q\M} [$inst getName] -> sync]} {
      dict set second $sync $inst
      continue
    }
    lassign [$inst getLocation] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set total [llength $by_y]
  set lengths {}
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / [llength $chains]}]
    set last [expr {($index + 1) * $total / [llength $chains] - 1}]
    set order {}
    foreach inst [scan_snake [lrange $by_y $first $last] 8 0] {
      lappend order $inst
      if {[regexp {^(.*u_sync_\w+)\.meta_q} [$inst getName] -> sync]} {
        if {![dict exists $second $sync]} {
          error "place: no second stage for [$inst getName]"
        }
        lappend order [dict get $second $sync]
        dict unset second $sync
      }
    }
    scan_connect_chain $block $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend lengths [llength $order]
    incr index
  }
  if {[dict size $second] > 0} {
    error "place: no first stage for [dict keys $second]"
  }
  return $lengths
}

set clk_flops [domain_flops clk]
set hclk_flops [domain_flops hclk]
set scan_total [llength [scan_flops]]
if {[llength $clk_flops] + [llength $hclk_flops] != $scan_total} {
  error "place: [llength $clk_flops] clk and [llength $hclk_flops] hclk flops of $scan_total scan flops"
}
puts "place: clk chains [stitch_domain $clk_flops {8 9 10}], hclk chain [stitch_domain $hclk_flops {11}]"

# CLOCK GATE CLONES
# The word gate's 64 registers are port registers (cur_data), which must lie
# within 50 ps of the mean. The placer puts the nine weight registers
# (word_q[56:48]) beside the gap interpolator, about 130 um south of the
# gate and its other registers, and in top-26 the tree reached them through
# wire buffers on a leaf net: their clock pins saw 64 ps of slew at SS and
# the routed gate came out 56.9 ps late at word_q[55]. Each gate named in
# TOP_GATE_SPLIT whose registers form two groups more than
# TOP_GATE_SPLIT_DISTANCE um apart gets a clone at the group further from
# it, on the same clock, enable and test enable, so that the tree reaches
# each group from its own gate. Sign-off's equivalence takes clock gates as
# enables, so a clone is one more gate of the same enable.
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_gate {name min_distance} {
  global block
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "place: no clock gate $name to split"
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lappend sinks [list $iterm {*}[sink_point $iterm]]
  }
  if {[llength $sinks] < 2} {
    error "place: clock gate $name has [llength $sinks] registers"
  }
  # Two groups by two-means, from the two registers furthest apart.
  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink iterm x y
      set d {}
      foreach centre $centres {
        lappend d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      }
      set index [expr {[lindex $d 0] <= [lindex $d 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $sink]]
    }
    set centres [lmap group $groups {
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
    }]
  }
  lassign $centres c0 c1
  set apart [expr {abs([lindex $c0 0] - [lindex $c1 0]) + abs([lindex $c0 1] - [lindex $c1 1])}]
  set report [format "place: clock gate %s: %d and %d registers around (%.1f, %.1f) and (%.1f, %.1f) um, %.1f um apart" \
    $name [llength [lindex $groups 0]] [llength [lindex $groups 1]] \
    [ord::dbu_to_microns [lindex $c0 0]] [ord::dbu_to_microns [lindex $c0 1]] \
    [ord::dbu_to_microns [lindex $c1 0]] [ord::dbu_to_microns [lindex $c1 1]] [ord::dbu_to_microns $apart]]
  if {$apart < [ord::microns_to_dbu $min_distance]} {
    puts "$report: kept whole"
    return
  }
  # The clone takes the group further from the gate.
  lassign [sink_point [$gate findITerm GCLK]] gx gy
  set d0 [expr {abs($gx - [lindex $c0 0]) + abs($gy - [lindex $c0 1])}]
  set d1 [expr {abs($gx - [lindex $c1 0]) + abs($gy - [lindex $c1 1])}]
  set index [expr {$d0 > $d1 ? 0 : 1}]
  set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gclk getName]_clone"]
  $net setSigType [$gclk getSigType]
  [$clone findITerm GCLK] connect $net
  foreach sink [lindex $groups $index] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [lindex $centres $index] cx cy
  $clone setLocation $cx $cy
  $clone setPlacementStatus PLACED
  puts "$report: [llength [lindex $groups $index]] registers moved to [$clone getName]"
}

foreach name $::env(TOP_GATE_SPLIT) {
  split_gate $name $::env(TOP_GATE_SPLIT_DISTANCE)
}

estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# PORT BUFFERS
# The AHB-Lite outputs leave from the west edge across a rotor tile, whose
# outline and channels have no rows: each is driven from the spine over
# about 140 um of M6. Top-12's BUFx2 port buffers gave up to 586 ps of slew
# at the pins.
buffer_ports -inputs -outputs
set strong 0
foreach inst [$block getInsts] {
  if {![string match output* [$inst getName]]} continue
  set port [[[$inst findITerm Y] getNet] getName]
  if {[string match h* $port]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
    incr strong
  }
}
puts "place: $strong AHB-Lite output buffers set to $::env(TOP_PORT_BUFFER)"

# Each AHB-Lite output buffer stands at the west end of the spine row level
# with its pin, so that it alone drives the wire straight west on M6. The
# buffer is fixed and its net to the pin is dont_touch, so that electrical
# repair keeps its size and no repair puts a smaller buffer between it and
# the pin. The buffer itself is left free, because hold repair stops with
# RSZ-3009 when a path's only load is a dont_touch cell.
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_tile" && [$inst getOrient] eq "R0"} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_east && [$box xMin] < $column_east + [ord::microns_to_dbu 5]} {
    lappend spine_rows $box
  }
}
if {[llength $spine_rows] == 0} {
  error "place: no spine rows beside the west column for the AHB-Lite output buffers"
}
set port_buffers {}
foreach inst [$block getInsts] {
  if {![string match output* [$inst getName]]} continue
  set port [$block findBTerm [[[$inst findITerm Y] getNet] getName]]
  if {$port eq "NULL" || ![string match h* [$port getName]]} continue
  set pin_box [[$port getBPins] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap box $spine_rows {
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] [$box xMin] [$box yMin]
  }]] 0]
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
}
detailed_placement
set longest 0
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch 1
  set box [$inst getBBox]
  set pin_box [[[$net getBTerms] getBPins] getBBox]
  set length [expr {[$box xMin] - [$pin_box xMax] + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2}]
  set longest [expr {max($longest, $length)}]
}
puts [format "place: %d AHB-Lite output buffers at the spine's west edge, at most %.1f um from their pins" \
  [llength $port_buffers] [ord::dbu_to_microns $longest]]

# ELECTRICAL REPAIR
# Gain-based buffering builds trees for the wide nets (scan_en reaches every
# flop) instead of chains of repeaters. The margins keep room for the
# routed wires, which top-12 found longer than the estimates.
repair_design -buffer_gain 4.0 -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set rpt $reports/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt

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
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "cells %d\nflops %d\nslvt_cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f" \
  $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $area]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $reports/3_place_summary.txt]

top_write 3_place
write_verilog $::env(TOP_BUILD)/3_place.v
