source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/top/reports.tcl
top_open $::env(TOP_BUILD)/3_place.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# CLOCK WIRES
# The platform models clock wires at 51 ohm/um. The tree runs on M4 to M7,
# where M5 has about 19, so the tree is built and timed with M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAMs and tiles on one macro tree and clocks the
# SRAMs far ahead of their banks. The SRAMs are taken off clk for the tree
# and tapped from it afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set iterm [$inst findITerm clk]
    lappend macros [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macros] SRAM clock pins taken off the tree"

# TILE CLOCK PINS
# The macro tree left the twelve tiles 33 to 68 ps apart and 54 to 87 ps
# ahead of the top's registers at SS (top-08 to top-16), and tapping the
# tiles by hand on the register tree moved the top's registers 200 ps later.
# The tiles get a branch of their own, placed before the register tree and
# joined to clk after it.
source $::env(TOP_ROOT)/flow/top/tile_branch.tcl
array set branch [list root_buffer $::env(TOP_TILE_ROOT_BUFFER) buffer $::env(TOP_TILE_BRANCH_BUFFER) \
  pin_buffer $::env(TOP_TILE_PIN_BUFFER) side $::env(TOP_TILE_PIN_SIDE) trunk $::env(TOP_TILE_TRUNK) \
  delay_buffer $::env(TOP_TILE_DELAY_BUFFER) max_stages $::env(TOP_TILE_DELAY_STAGES) target $::env(TOP_TILE_OFFSET)]
tile_branch_build
detailed_placement

# CLOCK TREE
lassign $::env(TOP_CTS_CLUSTER) cluster_size cluster_diameter
clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# LONG CLOCK WIRES
# A clock net of few sinks can still span much of the spine: in top-15 a
# wire buffer of the tree drove two registers 117 um apart, and
# u_regs.cfg_we[5] saw 152.8 ps of clock slew at TT. Clock wires are split
# at TOP_CLOCK_WIRE um before the branches are measured, because the new
# buffers moved some gates' registers by 60 ps when they came last.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_WIRE)
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM gets its own buffer beside its clock pin, fed from the ungated
# clk tree net, within TOP_SRAM_REACH um, whose arrival puts the pin nearest
# TOP_SRAM_LEAD ps ahead of the mean of its bank's registers at the slow
# corner. The early clock gives the SRAM inputs their 50 ps hold without
# buffers on every pin. The wire to the buffer is estimated first and then
# measured, for a few rounds.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match tilebranch_* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $output]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc tap_buffer {sink index} {
  global block
  set inst [$sink getInst]
  lassign [centre $sink] px py
  set box [$inst getBBox]
  if {$px < [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]} {
    set bx [expr {[ord::dbu_to_microns [$box xMin]] - 3.0}]
  } else {
    set bx [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_TAP_BUFFER)] clktap_$index]
  $buffer setLocation [ord::microns_to_dbu $bx] [ord::microns_to_dbu $py]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clktap_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $sink connect $net
  return [list [$buffer findITerm A] $bx $py]
}

# Nets that a gate's own delay buffers drive are no candidates: a branch
# hung on them moves with that gate (top-16 fed the result gate of slot 1
# from the word gate's second delay buffer).
proc tree_candidates {root} {
  set candidates {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net driver
    if {[string match gatedelay_* [[$driver getInst] getName]]} continue
    lassign [centre $driver] dx dy
    lappend candidates [list [$net getName] [dict get [top_pin_arrival clk [pin_name $driver]] slow] $dx $dy]
  }
  return $candidates
}

set top_mean [top_mean_arrival clk [registers_under ""]]
set tile_latency [top_tile_latency]
set clock_root [$block findNet [lindex $macros 0 1]]
set candidates [tree_candidates $clock_root]

# Targets, then buffers
set lead $::env(TOP_SRAM_LEAD)
set targets {}
foreach macro $macros {
  set name [string map {\\ {}} [[lindex $macro 0] getName]]
  if {[regexp {^(g_bank\[\d+\]\.u_bank)\.} $name -> bank]} {
    set reference [top_mean_arrival clk [registers_under "$bank."]]
    if {![dict exists $reference slow]} {
      error "cts: no clocked registers under $bank"
    }
    lappend targets [list [expr {[dict get $reference slow] - $lead}] "$bank registers"]
  } else {
    lappend targets [list [expr {[dict get $top_mean slow] - [dict get $tile_latency slow]}] "top registers"]
  }
}
set taps {}
set open {}
set index 0
foreach macro $macros target $targets {
  set inst [lindex $macro 0]
  lassign $target time label
  lassign [tap_buffer [$inst findITerm clk] $index] input bx by
  dict set open $index [dict create pin [$inst getName]/clk input $input x $bx y $by target $time extra 0.0 tried {}]
  lappend taps [list [$inst getName] $label]
  incr index
}

# Estimated arrival at a pin: the net's, plus the buffer and 0.15 ps/um of
# wire, plus what the earlier rounds measured beyond that. All taps move in
# one round, each to a net of its own, and the rounds end once every pin
# lies within 10 ps. Each tap then keeps the best net it was measured on.
proc tap_rounds {open candidates reach} {
  global block
  for {set round 0} {$round < $::env(TOP_CTS_TAP_ROUNDS) && [llength [dict keys $open]] > 0} {incr round} {
    set taken {}
    dict for {index tap} $open {
      set best {}
      foreach candidate $candidates {
        lassign $candidate net_name arrival cx cy
        if {$net_name in [dict get $tap tried] || $net_name in $taken} continue
        set distance [expr {abs($cx - [dict get $tap x]) + abs($cy - [dict get $tap y])}]
        if {$distance > $reach} continue
        set estimate [expr {$arrival + 20.0 + 0.15 * $distance + [dict get $tap extra]}]
        set score [expr {abs($estimate - [dict get $tap target]) + 0.02 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $net_name $estimate]
        }
      }
      if {$best eq ""} {
        foreach candidate $candidates {
          lassign $candidate candidate_name arrival cx cy
          if {$candidate_name in [dict get $tap tried] || $candidate_name in $taken} continue
          set distance [expr {abs($cx - [dict get $tap x]) + abs($cy - [dict get $tap y])}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate_name [expr {$arrival + 20.0 + 0.15 * $distance}]]
          }
        }
      }
      lassign $best score net_name estimate
      lappend taken $net_name
      set input [dict get $tap input]
      $input disconnect
      $input connect [$block findNet $net_name]
      dict set open $index estimate $estimate
      dict set open $index net $net_name
      dict set open $index tried [concat [dict get $tap tried] [list $net_name]]
    }
    estimate_parasitics -placement
    dict for {index tap} $open {
      set actual [dict get [top_pin_arrival clk [dict get $tap pin]] slow]
      set error [expr {abs($actual - [dict get $tap target])}]
      puts [format "cts: round %d, %s on %s, %.1f ps against %.1f" $round [dict get $tap pin] [dict get $tap net] \
        $actual [dict get $tap target]]
      if {![dict exists $tap best_error] || $error < [dict get $tap best_error]} {
        dict set open $index best_error $error
        dict set open $index best_net [dict get $tap net]
      }
      dict set open $index extra [expr {[dict get $tap extra] + $actual - [dict get $tap estimate]}]
      if {$error <= 10.0} {
        dict set open $index done 1
      }
    }
    set open [dict filter $open script {index tap} {expr {![dict exists $tap done]}}]
  }
  dict for {index tap} $open {
    set input [dict get $tap input]
    $input disconnect
    $input connect [$block findNet [dict get $tap best_net]]
  }
}

tap_rounds $open $candidates $::env(TOP_SRAM_REACH)
detailed_placement
estimate_parasitics -placement

proc clock_balance {label} {
  global taps tile_latency
  set rpt [open $::env(TOP_BUILD)/reports/4_cts_clocks.rpt a]
  puts $rpt "# $label"
  set top_mean [top_mean_arrival clk [registers_under ""]]
  puts $rpt [format "%-40s %8s %8s %8s %8s" "clk arrival (ps)" slow fast "vs slow" "vs fast"]
  puts $rpt [format "%-40s %8.1f %8.1f" "top registers, mean" [dict get $top_mean slow] [dict get $top_mean fast]]
  foreach tap $taps {
    lassign $tap name reference_label reference
    set arrival [top_pin_arrival clk $name/clk]
    set behind [dict create slow 0.0 fast 0.0]
    if {[string match *u_tile [string map {\\ {}} $name]]} {
      set behind $tile_latency
      set reference [top_mean_arrival clk [registers_under ""]]
    } else {
      set reference [top_mean_arrival clk [registers_under "[lindex [split [string map {\\ {}} $name] .] 0].u_bank."]]
    }
    set offsets {}
    foreach corner {slow fast} {
      lappend offsets [expr {[dict get $arrival $corner] + [dict get $behind $corner] - [dict get $reference $corner]}]
    }
    puts $rpt [format "%-40s %8.1f %8.1f %+8.1f %+8.1f   against the %s" [string map {\\ {}} $name] \
      [dict get $arrival slow] [dict get $arrival fast] {*}$offsets $reference_label]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fse_tile"} continue
    set arrival [top_pin_arrival clk [$inst getName]/clk]
    set offsets {}
    foreach corner {slow fast} {
      lappend offsets [expr {[dict get $arrival $corner] + [dict get $tile_latency $corner] - [dict get $top_mean $corner]}]
    }
    puts $rpt [format "%-40s %8.1f %8.1f %+8.1f %+8.1f   registers against the top registers" \
      [string map {\\ {}} [$inst getName]] [dict get $arrival slow] [dict get $arrival fast] {*}$offsets]
  }
  puts $rpt [format "%-40s %8.1f %8.1f" "tile view latency" [dict get $tile_latency slow] [dict get $tile_latency fast]]
  close $rpt
}

# GATED BRANCHES
# The tree builder balances the branches behind clock gates against the
# free ones only coarsely: after top-11's tree the registers behind
# u_sequencer.u_gate_word lay 74.7 ps ahead of the mean of all top
# registers at SS, which broke the port registers' 50 ps spread, and those
# behind u_sums.u_gate_accumulate 45.1 ps ahead, which cost setup into the
# accumulator. A gate whose registers' mean lies more than TOP_GATE_EARLY ps
# ahead of the mean of all top registers gets TOP_GATE_BUFFER cells ahead of
# its clock pin, at most TOP_GATE_MAX_BUFFERS, each measured on the
# placement estimate as it goes in: the stage stops once the gate lies
# within TOP_GATE_EARLY ps, and takes the last buffer out again where it
# leaves the gate further from the mean than before. Top-16 counted one
# buffer for each 20 ps of lead instead; each buffer gave about 40 ps, and
# the word gate went from 41.3 ps ahead to 40.5 ps behind with two.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc gate_groups {} {
  set groups {}
  foreach pin [registers_under ""] {
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} {
      dict lappend groups [$gate getName] $pin
    }
  }
  return $groups
}

proc gate_offsets {groups} {
  set mean [dict get [top_mean_arrival clk [registers_under ""]] slow]
  set offsets {}
  dict for {name pins} $groups {
    set arrival [top_mean_arrival clk $pins]
    if {[dict exists $arrival slow]} {
      dict set offsets $name [list [expr {[dict get $arrival slow] - $mean}] [llength $pins]]
    }
  }
  return $offsets
}

set groups [gate_groups]
set offsets [gate_offsets $groups]
set delayed {}
# Gates named in TOP_GATE_DELAYS get the number of buffers given there,
# whatever their lead: a capture branch can sit early against one late
# launch branch while its mean lies near the mean of all registers.
set named_delays [dict create {*}$::env(TOP_GATE_DELAYS)]
dict for {name buffers} $named_delays {
  if {![dict exists $offsets $name]} {
    error "cts: TOP_GATE_DELAYS names $name, which gates no register"
  }
}
dict for {name offset} $offsets {
  lassign $offset lead count
  set lead [expr {-$lead}]
  if {[dict exists $named_delays $name]} {
    set buffers [dict get $named_delays $name]
  } else {
    if {$lead <= $::env(TOP_GATE_EARLY)} continue
    set buffers $::env(TOP_GATE_MAX_BUFFERS)
  }
  if {$buffers < 1} continue
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set clock_pin [string map {\\ {}} $name]/CLK
  set pins [dict get $groups $name]
  set offset [expr {-$lead}]
  set added 0
  for {set index 0} {$index < $buffers} {incr index} {
    set clock_net [[$inst findITerm CLK] getNet]
    insert_buffer -buffer_cell $::env(TOP_GATE_BUFFER) -net [get_nets [string map {\\ {}} [$clock_net getName]]] \
      -load_pins [get_pins $clock_pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name gatedelay_[$inst getId]_$index -net_name gatedelay_[$inst getId]_${index}_net
    estimate_parasitics -placement
    set mean [dict get [top_mean_arrival clk [registers_under ""]] slow]
    set after [expr {[dict get [top_mean_arrival clk $pins] slow] - $mean}]
    set buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {abs($after) >= abs($offset)} {
      # The buffer overshoots: it comes out again.
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $input
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      puts [format "cts: %s, a buffer would take it from %+.1f to %+.1f ps: taken out" $name $offset $after]
      break
    }
    set offset $after
    incr added
    if {abs($offset) <= $::env(TOP_GATE_EARLY)} break
  }
  if {$added == 0} continue
  lappend delayed $name
  puts [format "cts: %s, %d registers %.1f ps ahead of the mean, %d buffers at its clock pin, now %+.1f ps" $name $count $lead $added $offset]
}
detailed_placement
estimate_parasitics -placement

# LATE BRANCHES
# A gate of at least TOP_GATE_LATE_MIN registers whose mean lies more than
# TOP_GATE_LATE ps after the mean of all top registers is fed through a
# buffer of its own from an earlier net of the ungated tree, within
# TOP_GATE_REACH um, chosen and measured as the SRAM taps are. Top-15's
# result gates came 52 ps late here and 76 ps late at sign-off, against
# the port registers' 50 ps.
set lagging [gate_offsets $groups]
set candidates [tree_candidates $clock_root]
set open {}
set fed {}
dict for {name offset} $lagging {
  lassign $offset lag count
  if {$lag <= $::env(TOP_GATE_LATE) || $count < $::env(TOP_GATE_LATE_MIN) || $name in $delayed} continue
  set inst [$block findInst $name]
  set clock_pin [string map {\\ {}} $name]/CLK
  set arrival [dict get [top_pin_arrival clk $clock_pin] slow]
  lassign [tap_buffer [$inst findITerm CLK] [expr {[llength $macros] + [llength $fed]}]] input bx by
  dict set open [llength $fed] [dict create pin $clock_pin input $input x $bx y $by \
    target [expr {$arrival - $lag}] extra 0.0 tried {}]
  lappend fed $name
  puts [format "cts: %s, %d registers %.1f ps after the mean, fed from an earlier net" $name $count $lag]
}
if {[llength $fed] > 0} {
  tap_rounds $open $candidates $::env(TOP_GATE_REACH)
  detailed_placement
  estimate_parasitics -placement
}

set after [gate_offsets $groups]
set rpt [open $reports/4_cts_gates.rpt w]
puts $rpt [format "%-52s %9s %9s %9s   (SS, ps from the mean of all top registers)" "clock gate" registers before after]
dict for {name offset} $offsets {
  puts $rpt [format "%-52s %9d %+9.1f %+9.1f%s" [string map {\\ {}} $name] [lindex $offset 1] [lindex $offset 0] \
    [lindex [dict get $after $name] 0] [expr {$name in $delayed ? "   delayed" : ($name in $fed ? "   fed early" : "")}]]
}
close $rpt
puts "cts: [llength $delayed] of [dict size $offsets] clock gates delayed and [llength $fed] fed early, see 4_cts_gates.rpt"

tile_branch_connect
detailed_placement
estimate_parasitics -placement
top_tile_report 4_1_cts
tile_branch_steps $::env(TOP_TILE_BALANCE_SIZES) $::env(TOP_BUILD)/4_cts_branch_steps.txt

file delete $reports/4_cts_clocks.rpt
clock_balance "after the tree and the macro taps"
puts [exec cat $reports/4_cts_clocks.rpt]
detailed_placement

# SCAN CHAINS ALONG THE TREE
# In release 1.1 most of the hold buffers after the tree went on shift
# links between flops on differently delayed branches.
source $::env(TOP_ROOT)/flow/top/scan_tree.tcl
scan_tree_restitch {clk {8 9 10} hclk {11}}
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
write_db $::env(TOP_BUILD)/4_1_cts.odb

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# the SDC finds only once the tree is built, so it is read again before any
# timing repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup and hold at both corners. Hold buffers go mainly on the tile
# outputs into the bank write registers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 30
detailed_placement
check_placement -verbose

# CHECKS
top_global_connect

# REPORTS
estimate_parasitics -placement
clock_balance "after repair"
top_reports 4_cts

top_write 4_cts
set outside [top_tile_report 4_cts]
if {[llength $outside] > 0} {
  error "cts: [llength $outside] tile offsets outside their window: $outside"
}
