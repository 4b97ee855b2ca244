source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/top/reports.tcl
set ::clock_tree_built 1

# CLOCK, SLEW AND HOLD ECO ON THE ROUTED TOP
# Reads the routed top after the SLVT swaps with the extraction that the swap
# stage wrote (the swaps change no wire), at the slow, typical and fast
# corners, and makes only edits whose effect the extraction can still
# judge:
#   1. register clock pins whose slew exceeds TOP_ECO_CLOCK_SLEW ps at the
#      slow corner get a clock buffer halfway along their wire;
#   2. the clock pins of gates whose port registers lie furthest from the
#      mean of all registers move past a delay buffer or a tree buffer, or a
#      delay buffer goes in, one change at a time, until every port register
#      lies within TOP_ECO_PORT_SKEW ps of the mean at every corner;
#   3. a net with a data pin over TOP_ECO_SLEW ps at any corner gets a
#      buffer beside its driver, or halfway along a long wire;
#   4. a hold endpoint below TOP_ECO_HOLD_MARGIN ps at the typical or fast
#      corner gets delay buffers right beside its pin, one at a time, while
#      its setup slack stays above TOP_ECO_SETUP_MARGIN ps at every corner.
# Every new cell stands beside a pin whose net keeps its extracted wire, so
# the short new nets are all that the timer reads without parasitics. The
# top-16 ECO ran the resizer's own repairs instead: they placed hold buffers
# as if free of wire (EST-0027) and lost 82 ps of setup after the route.
# Only new cells move, and only nets whose pins changed lose their wires,
# so that the router carries on from the existing wires.
top_open $::env(TOP_BUILD)/5_3_swap.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set log [open $reports/5_4_eco.txt w]
proc note {text} {
  global log
  puts $log $text
  flush $log
  puts "eco: $text"
}

# PARASITICS
# The finished top's SPEF at each corner. A net that an edit changed keeps
# its extracted wire: a pin taken off it leaves its node as a plain wire
# node, and a pin put on it sits beside a pin that was there.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_BUILD)/5_3_swap.spef
}
proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    note [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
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

remove_fillers
global_route -start_incremental

# HELPERS
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_centre {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [centre [sta::sta_to_db_pin $pin]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[sta::pin_direction $pin] eq "output"} {
      return $pin
    }
  }
  foreach port [get_ports -of_objects $net] {
    if {[sta::pin_direction $port] eq "input"} {
      return $port
    }
  }
  return ""
}
# The half-perimeter of a net's pins, in um. A net whose pins change is
# routed again as a whole, and on top-17 the word gate's leaf net, about
# 100 um across, came back with 7 to 12 fF more wire than its extraction had
# shown and made the gates on it 20 to 66 ps late: clock pins move only
# between nets of at most TOP_ECO_MOVE_SPAN um.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Inserts a buffer and returns its database name. insert_buffer ignores
# -net and the names given for a single load pin, so the new buffer is found
# as the driver of a load pin's net afterwards.
set eco_index 0
proc eco_buffer {cell net loads location} {
  global eco_index
  incr eco_index
  set args [list -buffer_cell $cell -net $net -location $location \
    -buffer_name eco_$eco_index -net_name eco_${eco_index}_net]
  if {[llength $loads] > 0} {
    lappend args -load_pins $loads
    set probe [lindex $loads 0]
  } else {
    set probe ""
    foreach pin [get_pins -of_objects $net] {
      if {[sta::pin_direction $pin] eq "input"} {
        set probe $pin
        break
      }
    }
  }
  insert_buffer {*}$args
  set iterm [sta::sta_to_db_pin $probe]
  return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}
# A buffer is first bypassed, its loads moved to its input net, so that the
# change can be undone; a bypassed buffer that stays so is then destroyed.
proc bypass_buffer {name {only ""}} {
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && ($only eq "" || $iterm eq $only)} {
      $iterm disconnect
      $iterm connect $input
      lappend moved $iterm
    }
  }
  return [list $output $moved]
}
proc buffer_loads {name} {
  global block
  set inst [$block findInst $name]
  return [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
}
proc restore_buffer {bypass} {
  lassign $bypass output moved
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
}
proc destroy_buffer {name} {
  global block
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Arrival of the active clock edge at a register's clock pin, per corner,
# midway between early and late, as the SDC's port budgets take it.
proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $times clk] {sta::time_sta_ui $time}]
}
proc all_clock_means {} {
  sta::worst_slack_cmd max
  set sums {}
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in {fse_tile fakeram7_64x256}} continue
    set times [clock_arrival $pin]
    if {$times eq ""} continue
    incr count
    dict for {corner time} $times {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# PORT REGISTERS
# The clk registers that the stream ports reach or are reached from, as
# the port budgets count: the stream inputs and outputs and the clk scan
# ports.
proc port_register_pins {} {
  set registers {}
  set inputs [get_ports {cur_valid cur_data* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
  set outputs [get_ports {cur_ready res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
  set cells {}
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [[$end pin] instance]
  }
  foreach end [sta::find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
                 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      lappend cells [$start instance]
    }
  }
  foreach cell $cells {
    if {[[$cell cell] name] in {fse_tile fakeram7_64x256}} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $registers]
}
set port_pins [port_register_pins]
note "[llength $port_pins] port registers of clk"

# The worst port register at each corner: {corner {offset pin}}.
proc port_spread {} {
  global port_pins
  set means [all_clock_means]
  set worst {}
  foreach pin $port_pins {
    set times [clock_arrival $pin]
    dict for {corner time} $times {
      set offset [expr {$time - [dict get $means $corner]}]
      if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $offset $pin]
      }
    }
  }
  return $worst
}
proc spread_text {worst} {
  set parts {}
  dict for {corner entry} $worst {
    lappend parts [format "%s %+.1f ps at %s" $corner [lindex $entry 0] [get_full_name [lindex $entry 1]]]
  }
  return [join $parts {, }]
}
proc spread_score {worst} {
  set score 0.0
  dict for {corner entry} $worst {
    set score [expr {max($score, abs([lindex $entry 0]))}]
  }
  return $score
}

# The clock gate ahead of a register's clock pin, through buffers.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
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

# Worst slew at a pin, in ps, over the corners loaded in this session: the
# slow corner's, which bounds the typical one.
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

# 1. CLOCK SLEW
# A register hung on a tree net far from the net's driver sees a slow edge:
# in top-16 u_regs.cfg_we[5] lay 90 um from a wire buffer that the global
# route stage put on its tree net (71.5 ps at TT against 60), and seven
# current-word registers shared another (63.2 ps). The slow corner's slew
# bounds the typical one. Register clock pins over TOP_ECO_CLOCK_SLEW ps at
# the slow corner, TOP_ECO_CLOCK_REACH um or more from their net's driver,
# get one TOP_ECO_CLOCK_BUFFER for each net, halfway from the driver to
# their centre. This comes before the port registers are balanced, which
# then count the new buffers' delay.
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in {fse_tile fakeram7_64x256}} continue
  set slew [pin_slew $pin]
  if {$slew <= $::env(TOP_ECO_CLOCK_SLEW)} continue
  dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
}
set clock_fixed 0
dict for {net_name loads} $slow_clock_pins {
  set net [get_nets $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set from [pin_centre $driver]
  set pins {}
  set xs 0.0
  set ys 0.0
  set worst 0.0
  foreach load $loads {
    lassign $load pin slew
    lappend pins $pin
    lassign [pin_centre $pin] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    set worst [expr {max($worst, $slew)}]
  }
  set centre [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
  set reach [distance $from $centre]
  if {$reach < $::env(TOP_ECO_CLOCK_REACH)} {
    note [format "clock net %s: %.1f ps at %d registers %.0f um from %s, left" $net_name $worst [llength $pins] $reach [get_full_name $driver]]
    continue
  }
  set middle [list [expr {([lindex $from 0] + [lindex $centre 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $centre 1]) / 2.0}]]
  set spread_before [spread_score [port_spread]]
  set name [eco_buffer $::env(TOP_ECO_CLOCK_BUFFER) $net $pins $middle]
  [[[[ord::get_db_block] findInst $name] findITerm Y] getNet] setSigType CLOCK
  # A buffer that puts port registers beyond TOP_ECO_PORT_GUARD ps of the
  # mean comes out again: top-17's buffer on seven current-word registers
  # made them later. The guard is the limit (50) less what the route took
  # from the spread in top-17, not the balancing target TOP_ECO_PORT_SKEW:
  # with that, top-18's ECO left u_regs.cfg_we[5] at 77.8 ps of clock slew
  # at SS, because the spread was 38.1 ps before and after its buffer.
  set spread_after [spread_score [port_spread]]
  if {$spread_after > max($spread_before, $::env(TOP_ECO_PORT_GUARD))} {
    bypass_buffer $name
    destroy_buffer $name
    note [format "clock net %s: %.1f ps at %d registers, a buffer would take the port registers' spread from %.1f to %.1f ps: left" \
      $net_name $worst [llength $pins] $spread_before $spread_after]
    continue
  }
  incr clock_fixed [llength $pins]
  note [format "clock net %s: %.1f ps at %d registers %.0f um from %s, %s halfway" $net_name $worst [llength $pins] $reach [get_full_name $driver] $name]
}
note "$clock_fixed clock pins buffered"

# The tiles' clock pins: in top-17 ring 6's clk pin saw 149 ps of slew at
# TT, and flat timing then missed hold by 4.9 ps inside that tile, whose own
# sign-off had a sharper clock. A tile clock pin over TOP_ECO_TILE_CLOCK_SLEW
# ps at the slow corner gets a TOP_ECO_CLOCK_BUFFER halfway from its driver,
# and keeps it only while setup keeps TOP_ECO_SETUP_MARGIN ps at every
# corner.
proc worst_setup {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set tile_fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_tile"} continue
  set pin [get_pins [string map {\\ {}} [$inst getName]]/clk]
  set slew [pin_slew $pin]
  if {$slew <= $::env(TOP_ECO_TILE_CLOCK_SLEW)} continue
  set net [get_nets -of_objects $pin]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set from [pin_centre $driver]
  set to [pin_centre $pin]
  set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
  set name [eco_buffer $::env(TOP_ECO_CLOCK_BUFFER) $net $pin $middle]
  [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
  set after [pin_slew $pin]
  set setup [worst_setup]
  if {$setup < $::env(TOP_ECO_SETUP_MARGIN)} {
    bypass_buffer $name
    destroy_buffer $name
    note [format "tile clock pin %s: %.1f ps, a buffer would leave setup at %.1f ps: left" [get_full_name $pin] $slew $setup]
    continue
  }
  incr tile_fixed
  note [format "tile clock pin %s: %.1f ps, %.0f um from %s, %s halfway: %.1f ps, setup %.1f ps" [get_full_name $pin] $slew \
    [distance $from $to] [get_full_name $driver] $name $after $setup]
}
note "$tile_fixed tile clock pins buffered"

# 2. PORT REGISTERS' SPREAD
# The tree stage sized the gates' delay buffers on the placement estimate:
# the sequencer's word gate took two buffers for a 41 ps lead there and put
# the current-word registers 126 ps after the mean at sign-off (top-16).
# Here each buffer is measured on the extraction as it comes out or goes in,
# and a change that does not narrow the spread is undone.
set worst [port_spread]
note "port registers before: [spread_text $worst]"
set gate_delay_index 0
for {set round 0} {$round < $::env(TOP_ECO_GATE_ROUNDS) && [spread_score $worst] > $::env(TOP_ECO_PORT_SKEW)} {incr round} {
  # The corner where the spread is widest names the register and the way.
  set corner ""
  dict for {name entry} $worst {
    if {$corner eq "" || abs([lindex $entry 0]) > abs([lindex [dict get $worst $corner] 0])} {
      set corner $name
    }
  }
  lassign [dict get $worst $corner] offset pin
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate eq ""} {
    note "[get_full_name $pin] is [format %+.1f $offset] ps at $corner and behind no clock gate: stop"
    break
  }
  if {$offset > 0} {
    # Late: the gate's clock pin moves up past a delay buffer that drives
    # it, or, where a tap buffer of the tree stage drives it, that tap's
    # input moves up past the tree buffer ahead of it. Other branches keep
    # their buffers, and a buffer left without loads goes.
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    set mover ""
    if {$driver ne "NULL"} {
      set buffer [$driver getInst]
      if {[string match gatedelay_* [$buffer getName]] || [string match ecodelay_* [$buffer getName]]} {
        set mover $clock_pin
      } elseif {[string match clktap_* [$buffer getName]]} {
        set tap_input [$buffer findITerm A]
        set upstream [[$tap_input getNet] getFirstOutput]
        if {$upstream ne "NULL" && [string match BUF* [[[$upstream getInst] getMaster] getName]]} {
          set mover $tap_input
          set buffer [$upstream getInst]
        }
      }
    }
    if {$mover eq ""} {
      note "[get_full_name $pin] is [format %+.1f $offset] ps late at $corner behind [$gate getName], with no delay buffer or tap to move: stop"
      break
    }
    set span [expr {max([net_span [$mover getNet]], [net_span [[$buffer findITerm A] getNet]])}]
    if {$span > $::env(TOP_ECO_MOVE_SPAN)} {
      note [format "%s is %+.1f ps late at %s behind %s; moving %s/%s would route a net of %.0f um again: stop" \
        [get_full_name $pin] $offset $corner [$gate getName] [[$mover getInst] getName] [[$mover getMTerm] getName] $span]
      break
    }
    set name [$buffer getName]
    set bypass [bypass_buffer $name $mover]
    set change "[[$mover getInst] getName]/[[$mover getMTerm] getName] moved ahead of $name"
  } else {
    # Early: a delay buffer goes in at the gate's clock pin, the cell of
    # TOP_ECO_SKEW_BUFFERS that gives the narrowest spread.
    set span [net_span [[$gate findITerm CLK] getNet]]
    if {$span > $::env(TOP_ECO_MOVE_SPAN)} {
      note [format "%s is %+.1f ps early at %s behind %s; a buffer at its clock pin would route a net of %.0f um again: stop" \
        [get_full_name $pin] $offset $corner [$gate getName] $span]
      break
    }
    set box [$gate getBBox]
    set best ""
    foreach cell $::env(TOP_ECO_SKEW_BUFFERS) {
      set clock_net [[$gate findITerm CLK] getNet]
      incr gate_delay_index
      set name ecodelay_$gate_delay_index
      insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$clock_net getName]]] \
        -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $name -net_name ${name}_net
      set name [[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] getName]
      set score [spread_score [port_spread]]
      note [format "%s: %s at its clock pin gives %.1f ps" [$gate getName] $cell $score]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $cell]
      }
      bypass_buffer $name
      destroy_buffer $name
    }
    set cell [lindex $best 1]
    set clock_net [[$gate findITerm CLK] getNet]
    incr gate_delay_index
    set name ecodelay_$gate_delay_index
    insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$clock_net getName]]] \
      -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $name -net_name ${name}_net
    set name [[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] getName]
    set change "added $name ($cell)"
  }
  set after [port_spread]
  if {[spread_score $after] >= [spread_score $worst]} {
    note "[$gate getName]: $change gave [spread_text $after]; no better, undone, stop"
    if {$offset > 0} {
      restore_buffer $bypass
    } else {
      bypass_buffer $name
      destroy_buffer $name
    }
    break
  }
  if {$offset > 0 && [buffer_loads $name] == 0 && ([string match gatedelay_* $name] || [string match ecodelay_* $name])} {
    destroy_buffer $name
  }
  note "[$gate getName]: $change, now [spread_text $after]"
  set worst $after
}
note "port registers after: [spread_text $worst]"

# 3. DATA SLEW
# After routing, long nets of the spine and the tile outputs that cross it
# reach up to 374.8 ps at SS against 320 (top-16): a tile's output driver or
# a small gate drives 100 to 375 um of wire. A net with a load over
# TOP_ECO_SLEW ps gets a TOP_ECO_SLEW_BUFFER beside its driver for all its
# loads, or, where the driver is already a buffer of at least x12 or the
# load lies TOP_ECO_REPEATER_REACH um or more away, a repeater halfway to
# the slow loads.
proc slow_loads {} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::pin_direction $pin] ne "input"} continue
    if {[sta::is_clock $pin]} continue
    set slew [pin_slew $pin]
    if {$slew > $::env(TOP_ECO_SLEW)} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      dict lappend found [get_full_name $net] [list $pin $slew]
    }
  }
  return $found
}
set slew_fixed 0
dict for {net_name loads} [slow_loads] {
  set net [get_nets $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    note "net $net_name has no driver: left"
    continue
  }
  set from [pin_centre $driver]
  set far 0.0
  set pins {}
  set worst 0.0
  foreach load $loads {
    lassign $load pin slew
    lappend pins $pin
    set far [expr {max($far, [distance $from [pin_centre $pin]])}]
    set worst [expr {max($worst, $slew)}]
  }
  set strong 0
  if {![$driver is_top_level_port]} {
    set strong [regexp {^BUFx(12|16|24)} [get_property [$driver instance] ref_name]]
  }
  if {$strong || $far >= $::env(TOP_ECO_REPEATER_REACH)} {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      lassign [pin_centre $pin] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set centre [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
    set at [list [expr {([lindex $from 0] + [lindex $centre 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $centre 1]) / 2.0}]]
    set name [eco_buffer $::env(TOP_ECO_SLEW_BUFFER) $net $pins $at]
    set how "repeater halfway to [llength $pins] loads"
  } else {
    set name [eco_buffer $::env(TOP_ECO_SLEW_BUFFER) $net {} $from]
    set how "buffer beside the driver"
  }
  incr slew_fixed
  note [format "net %s: %.1f ps at %d loads up to %.0f um from %s, %s %s" $net_name $worst [llength $loads] $far \
    [get_full_name $driver] $how $name]
}
note "$slew_fixed nets buffered for slew"
eco_slack "after the clock and slew edits"

# 4. HOLD
# Each hold endpoint below the margin at TOP_ECO_HOLD_CORNERS gets a
# TOP_ECO_HOLD_BUFFER right beside its pin, one at a time and measured, as
# long as its setup slack stays above the setup margin at every corner.
proc endpoint_slack {pin side} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach end [sta::find_timing_paths -to $pin -path_delay $side -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc hold_ends {} {
  set ends {}
  foreach corner $::env(TOP_ECO_HOLD_CORNERS) {
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(TOP_ECO_HOLD_MARGIN)] {
      dict set ends [get_full_name [$end pin]] [$end pin]
    }
  }
  return [dict values $ends]
}
set hold_added 0
set hold_left {}
for {set round 0} {$round < $::env(TOP_ECO_HOLD_ROUNDS)} {incr round} {
  set ends [hold_ends]
  if {[llength $ends] == 0} break
  note "hold round $round: [llength $ends] endpoints below $::env(TOP_ECO_HOLD_MARGIN) ps"
  set changed 0
  foreach pin $ends {
    set name [get_full_name $pin]
    if {$name in $hold_left} continue
    set hold [endpoint_slack $pin min]
    if {$hold eq "" || $hold >= $::env(TOP_ECO_HOLD_MARGIN)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [$pin is_top_level_port]} {
      lappend hold_left $name
      note [format "hold %s: %.1f ps, an output port: left" $name $hold]
      continue
    }
    set buffer [eco_buffer $::env(TOP_ECO_HOLD_BUFFER) $net $pin [pin_centre $pin]]
    set setup [endpoint_slack $pin max]
    set after [endpoint_slack $pin min]
    if {$setup ne "" && $setup < $::env(TOP_ECO_SETUP_MARGIN)} {
      bypass_buffer $buffer
      destroy_buffer $buffer
      lappend hold_left $name
      note [format "hold %s: %.1f ps, a buffer would leave setup at %.1f ps: left" $name $hold $setup]
      continue
    }
    incr hold_added
    incr changed
    note [format "hold %s: %.1f ps, %s beside it: %.1f ps, setup %.1f ps" $name $hold $buffer $after $setup]
  }
  eco_slack "after hold round $round"
  if {$changed == 0} break
}
note "$hold_added hold buffers added, [llength $hold_left] endpoints left"
eco_slack "after hold"
set worst [port_spread]
note "port registers at the end: [spread_text $worst]"

# PLACEMENT OF THE NEW CELLS
# Every cell that was there before is locked while the new ones are
# legalised, and placed again afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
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
note "$moved cells new or moved, [dict size $nets] nets to route again"
eco_slack "before the route"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
close $log
global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt -allow_congestion
write_db $::env(TOP_BUILD)/5_4_eco_placed.odb
