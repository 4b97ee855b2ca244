source $::env(TOP_ROOT)/flow/top/eco_common.tcl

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
eco_open eco 5_4_eco 5_3_swap.odb 5_3_swap.spef
eco_begin

# NET SPAN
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

# PORT REGISTERS
set port_pins [port_register_pins]
note "[llength $port_pins] port registers of clk"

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
eco_repair_hold
set worst [port_spread]
note "port registers at the end: [spread_text $worst]"

# PLACEMENT AND REROUTING
eco_place
eco_finish 5_4_eco_placed.odb
