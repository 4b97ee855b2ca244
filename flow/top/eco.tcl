source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/top/reports.tcl
set ::clock_tree_built 1

# SETUP AND HOLD ECO ON THE ROUTED TOP
# Reads the routed top after the SLVT swaps with the extraction that the swap
# stage wrote (the swaps change no wire), repairs setup and then hold, and
# hands the placed
# database to the ECO route. Only new and resized cells move, and only nets
# whose pins changed or moved lose their wires, so that the router carries
# on from the existing wires.
top_open $::env(TOP_BUILD)/5_3_swap.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set margin_hold $::env(TOP_ECO_HOLD_MARGIN)

# PARASITICS
# The finished top's SPEF, read again after the clock edits. A net whose
# pins an edit changed keeps its extracted wire that way, and a new net
# reads as bare pins, which makes hold repair err on the safe side.
# Global-route estimates read hold at FF 35 ps better than the extraction
# on top-11 (-4.2 against -39.4 ps), so they are not used here.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TOP_BUILD)/5_3_swap.spef
  }
}
read_parasitics
proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}
eco_slack "extracted"

# STATE BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

proc place_changed {} {
  global block before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

remove_fillers
global_route -start_incremental

# TIE CELLS
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 $port
}

# EARLY LAUNCH
# A register in TOP_ECO_EARLY_LAUNCH moves its clock pin from its leaf net to
# the net ahead of the leaf buffer, so that it launches one buffer earlier.
# u_sums.stage2_first_q selects the accumulator's first word ahead of a
# 58-bit three-input sum and was clocked 176 ps after the accumulator
# (top-11, -82.6 ps).
foreach pattern $::env(TOP_ECO_EARLY_LAUNCH) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver [[$leaf getFirstOutput] getInst]
    set upstream [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    puts "eco: [$inst getName] clocked from [$upstream getName] ahead of [$driver getName]"
  }
}

# GATE DELAYS
# A clock gate in TOP_ECO_GATE_DELAYS (gate, buffers) gets that many BUFx4
# in front of its clock pin, about 20 ps each at SS: its registers missed
# setup with slack to spare on the paths that they launch.
foreach {name count} $::env(TOP_ECO_GATE_DELAYS) {
  set inst NULL
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $name} {
      set inst $candidate
      break
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no clock gate $name"
  }
  set box [$inst getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set clock_net [[$inst findITerm CLK] getNet]
    insert_buffer -buffer_cell $::env(TOP_ECO_SKEW_BUFFER) -net [get_nets [string map {\\ {}} [$clock_net getName]]] \
      -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name ecoskew_[$inst getId]_$index -net_name ecoskew_[$inst getId]_${index}_net
  }
  puts "eco: $name delayed by $count buffers"
}
place_changed
read_parasitics
eco_slack "after the clock edits"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end

# SETUP, THEN HOLD
# The swap stage has taken what flavour alone gives, so the setup paths
# left are repaired by sizing and buffering before hold is repaired.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
eco_slack "after setup repair"
repair_timing -hold -hold_margin $margin_hold -verbose
eco_slack "after hold repair"

# PLACEMENT OF THE CHANGED CELLS
place_changed
check_placement -verbose

# REROUTING
set nets {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $moved cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt -allow_congestion
write_db $::env(TOP_BUILD)/5_4_eco_placed.odb
