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
# Hold at FF of every endpoint within 120 ps on the extraction, before any
# edit, for scripts/hold_loss.py against the global route's.
report_checks_to_file $reports/5_4_eco_hold_fast.txt -path_delay min -corner fast -group_path_count 400000 \
  -endpoint_path_count 1 -slack_max 120 -format end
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

# 0. TILE CLOCK OFFSET
# The tree stage places the tiles' registers against the top's own on the
# placement estimate, and the global-route stage balances the branch on the
# global-route estimate, but neither estimate holds for the clock after
# detailed routing: in top-22 the top's registers came 39.5 ps earlier at
# SS on the extraction than on the global-route estimate, their tile
# branch 5 to 19 ps later, and the twelve tiles lay 39.0 to 62.3 ps after
# the top's registers against a window of -15 to +15 ps. Here the offsets
# are measured on the extraction and set by changes that keep every
# extracted wire valid:
#   - buffers of the branch swap to their SLVT or RVT twins (same outline
#     and pins, so no wire changes), one at a time while that narrows the
#     tiles' spread at both corners;
#   - delay stages go in at the clk port ahead of the register tree (tiles
#     late) or ahead of the tile branch's root (tiles early), or an existing
#     stage comes out, the cell of TOP_ECO_SKEW_BUFFERS that brings every
#     tile nearest its windows' centres, one at a time while that improves;
#     the clk port's net is a few microns long;
#   - more swaps, now toward the windows' centres.
# The windows are the tile SDC's (TOP_TILE_WINDOW_SLOW and _FAST), and
# each change is measured on the extraction before it is kept, for at most
# TOP_ECO_TILE_TRIM_ROUNDS swaps in each pass and TOP_ECO_TILE_STAGE_ROUNDS
# stage changes.
# Tile offsets as top_tile_offsets gives them, but with the top registers'
# mean taken once while only the tile branch changes: swapping a branch
# buffer moves no register of the top.
set cached_top_mean ""
proc eco_tile_offsets {} {
  global cached_top_mean
  if {$cached_top_mean eq ""} {
    return [top_tile_offsets]
  }
  set latency [top_tile_latency]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fse_tile"} continue
    set arrival [top_pin_arrival clk [$inst getName]/clk]
    foreach corner {slow fast} {
      dict lappend offsets $corner [list [string map {\\ {}} [$inst getName]] \
        [expr {[dict get $arrival $corner] + [dict get $latency $corner] - [dict get $cached_top_mean $corner]}]]
    }
  }
  return $offsets
}
proc tile_window_score {{offsets {}}} {
  if {$offsets eq ""} {
    set offsets [eco_tile_offsets]
  }
  set score 0.0
  foreach corner {slow fast} {
    lassign $::env(TOP_TILE_WINDOW_[string toupper $corner]) low high
    set centre [expr {($low + $high) / 2.0}]
    set half [expr {($high - $low) / 2.0}]
    foreach entry [dict get $offsets $corner] {
      set score [expr {max($score, abs([lindex $entry 1] - $centre) / $half)}]
    }
  }
  return $score
}
proc tile_spread_score {{offsets {}}} {
  if {$offsets eq ""} {
    set offsets [eco_tile_offsets]
  }
  set score 0.0
  foreach corner {slow fast} {
    lassign $::env(TOP_TILE_WINDOW_[string toupper $corner]) low high
    set values [lmap entry [dict get $offsets $corner] {lindex $entry 1}]
    set score [expr {max($score, ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) / ($high - $low))}]
  }
  return $score
}
proc tile_offset_text {} {
  set offsets [eco_tile_offsets]
  set parts {}
  foreach corner {slow fast} {
    set values [lmap entry [dict get $offsets $corner] {lindex $entry 1}]
    lappend parts [format "%s %+.1f to %+.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $parts {, }]
}
proc buffer_at_pin {cell load_pin name {beside ""}} {
  global block
  set iterm [sta::sta_to_db_pin $load_pin]
  set net [$iterm getNet]
  lassign [centre [expr {$beside eq "" ? $iterm : $beside}]] x y
  # The tree stage marks the branch and its delay stages dont_touch, which
  # insert_buffer refuses at a load pin.
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins $load_pin \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  $inst setDoNotTouch $held
  return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}

# The tree stage marked the branch and its delay stages dont_touch; they
# are free during this step and marked again after it.
set held_branch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ([string match tilebranch_* [$inst getName]] || [string match clk_tree_delay* [$inst getName]])} {
    $inst setDoNotTouch 0
    lappend held_branch [$inst getName]
  }
}
proc tile_deficit {{offsets {}}} {
  if {$offsets eq ""} {
    set offsets [eco_tile_offsets]
  }
  set sum 0.0
  foreach corner {slow fast} {
    set values [lmap entry [dict get $offsets $corner] {lindex $entry 1}]
    set top [tcl::mathfunc::max {*}$values]
    foreach value $values {
      set sum [expr {$sum + $top - $value}]
    }
  }
  return $sum
}
note "tiles before the balance: [tile_offset_text] (windows: slow $::env(TOP_TILE_WINDOW_SLOW), fast $::env(TOP_TILE_WINDOW_FAST))"
# A trim swaps a buffer of the branch (its root, a column's arm repeater or
# trunk, a half's star buffer, a tile's arm buffer or pin buffer) to its SLVT or
# RVT twin, a few ps faster or slower, whose outline and pins are the same:
# every wire and its extraction stay. Inserting buffers on the branch's
# long nets is no trim that this session could measure, because a load pin
# moved off an extracted net leaves its wire behind (top-22's trial moved
# every tile 80 ps early). The swap that narrows the spread most, or else
# leaves it and lowers the tiles' summed distance below the latest one,
# goes in, one at a time.
proc trim_points {} {
  global block
  set points {}
  foreach inst [$block getInsts] {
    if {[string match tilebranch_* [$inst getName]] && ![string match tilebranch_delay* [$inst getName]]} {
      lappend points $inst
    }
  }
  return $points
}
proc vt_twins {master} {
  set base [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
  set twins {}
  foreach flavour {SL L R} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin ne "NULL" && "${base}_ASAP7_75t_$flavour" ne $master} {
      lappend twins $twin
    }
  }
  return $twins
}
# Two measures: the spread (the widest corner's, as a share of its
# window), then the summed distance below the latest tile; or the window
# score, then the sum over tiles and corners of the fourth power of each
# offset from its window's centre as a share of the half-width, which
# weighs the tiles nearest an edge most.
proc tile_window_sum {{offsets {}}} {
  if {$offsets eq ""} {
    set offsets [eco_tile_offsets]
  }
  set sum 0.0
  foreach corner {slow fast} {
    lassign $::env(TOP_TILE_WINDOW_[string toupper $corner]) low high
    foreach entry [dict get $offsets $corner] {
      set sum [expr {$sum + pow(abs([lindex $entry 1] - ($low + $high) / 2.0) / (($high - $low) / 2.0), 4)}]
    }
  }
  return $sum
}
proc trim_score {mode} {
  set offsets [eco_tile_offsets]
  if {$mode eq "spread"} {
    return [list [tile_spread_score $offsets] [tile_deficit $offsets]]
  }
  return [list [tile_window_score $offsets] [tile_window_sum $offsets]]
}
proc trim_better {a b} {
  expr {[lindex $a 0] < [lindex $b 0] - 1e-3 ||
        (abs([lindex $a 0] - [lindex $b 0]) <= 1e-3 && [lindex $a 1] < [lindex $b 1] - 1e-3)}
}
set trimmed {}
proc vt_trim {mode rounds} {
  global trimmed cached_top_mean
  set cached_top_mean [top_mean_arrival clk [registers_under ""]]
  set current [trim_score $mode]
  for {set round 0} {$round < $rounds} {incr round} {
    set best ""
    foreach inst [trim_points] {
      set master [$inst getMaster]
      foreach twin [vt_twins [$master getName]] {
        $inst swapMaster $twin
        set score [trim_score $mode]
        $inst swapMaster $master
        if {$best eq "" || [trim_better $score [lindex $best 0]]} {
          set best [list $score $inst $twin]
        }
      }
    }
    lassign $best score inst twin
    if {![trim_better $score $current]} {
      note [format "%s: no swap improves on %.2f (best %s to %s, %.2f): stop" $mode [lindex $current 0] \
        [$inst getName] [$twin getName] [lindex $score 0]]
      break
    }
    set from [[$inst getMaster] getName]
    $inst swapMaster $twin
    dict set trimmed [$inst getName] 1
    set current [trim_score $mode]
    note [format "%s: %s from %s to %s, %.2f, now %s" $mode [$inst getName] $from [$twin getName] [lindex $current 0] [tile_offset_text]]
  }
  set cached_top_mean ""
}
vt_trim spread $::env(TOP_ECO_TILE_TRIM_ROUNDS)

# The loads of the clk port net: the register tree's first input and the
# tile branch's first input.
proc root_inputs {} {
  global block
  set tree ""
  set branch ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # A stage ahead of the branch leads to tilebranch_root through buffers.
    set probe $inst
    set on_branch 0
    for {set depth 0} {$depth < 8} {incr depth} {
      if {[$probe getName] eq "tilebranch_root"} {
        set on_branch 1
        break
      }
      if {![string match BUF* [[$probe getMaster] getName]]} break
      set out [[[$probe findITerm Y] getNet] getITerms]
      set next ""
      foreach o $out {
        if {[$o isInputSignal]} {
          set next [$o getInst]
          break
        }
      }
      if {$next eq "" || [llength $out] != 2} break
      set probe $next
    }
    if {$on_branch} {
      set branch $iterm
    } else {
      set tree $iterm
    }
  }
  return [list $tree $branch]
}
set score [tile_window_score]
note [format "tiles at %.2f of their windows' half-widths" $score]
set stage_index 0
for {set round 0} {$round < $::env(TOP_ECO_TILE_STAGE_ROUNDS) && $score > 0} {incr round} {
  lassign [root_inputs] tree_input branch_input
  set best ""
  # Stages in, ahead of either side
  foreach side {tree branch} input [list $tree_input $branch_input] {
    foreach cell $::env(TOP_ECO_SKEW_BUFFERS) {
      incr stage_index
      set name [buffer_at_pin $cell [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] ecostage_$stage_index]
      set trial [tile_window_score]
      bypass_buffer $name
      destroy_buffer $name
      if {$best eq "" || $trial < [lindex $best 0]} {
        set best [list $trial add $side $cell]
      }
    }
  }
  # A stage out: the first buffer on either side, where it is a delay stage
  foreach input [list $tree_input $branch_input] {
    set inst [$input getInst]
    if {![string match clk_tree_delay* [$inst getName]] && ![string match tilebranch_delay* [$inst getName]] &&
        ![string match ecostage_* [$inst getName]]} continue
    set bypass [bypass_buffer [$inst getName]]
    set trial [tile_window_score]
    restore_buffer $bypass
    if {$trial < [lindex $best 0]} {
      set best [list $trial remove [$inst getName] ""]
    }
  }
  lassign $best trial how what cell
  if {$trial >= $score} {
    note [format "no stage change brings the tiles nearer their windows (best %.2f, %s %s %s): stop" $trial $how $what $cell]
    break
  }
  if {$how eq "add"} {
    set input [expr {$what eq "tree" ? $tree_input : $branch_input}]
    incr stage_index
    set name [buffer_at_pin $cell [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] ecostage_$stage_index]
    set change "$name ($cell) ahead of the [expr {$what eq "tree" ? "register tree" : "tile branch"}]"
  } else {
    bypass_buffer $what
    destroy_buffer $what
    set change "$what taken out"
  }
  set score [tile_window_score]
  note [format "%s: tiles at %.2f of their windows' half-widths, %s" $change $score [tile_offset_text]]
}

# Swaps once more, now toward the windows' centres.
vt_trim window $::env(TOP_ECO_TILE_TRIM_ROUNDS)
note "tiles after the balance: [tile_offset_text]"
foreach name $held_branch {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
eco_slack "after the tile balance"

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
  # The spread is compared as the notes give it, to 0.1 ps: top-23's and
  # top-24's ECOs left u_regs.cfg_we[5] at 101.2 and 97.6 ps of clock slew
  # at SS, because its buffer moved the spread of 63.1 ps, set by another
  # register, by less than that.
  set spread_after [spread_score [port_spread]]
  if {$spread_after > max($spread_before, $::env(TOP_ECO_PORT_GUARD)) + 0.1} {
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

# A port register behind no clock gate can lie far off the mean on its own:
# in top-22 the tree stage hung u_regs.cfg_we[6], placed beside ring 6's
# pin far from the other registers of u_regs, on a level-1 net of the
# register tree through four wire repeaters, 64.2 ps after the mean at SS.
# Such a register gets a tap of its own: a TOP_ECO_CLOCK_BUFFER beside a
# load of another ungated tree net, fed from that net, drives its clock
# pin. Of the TOP_ECO_REHANG_CANDIDATES nets whose nearest load lies
# within TOP_ECO_REHANG_REACH um, the one that gives the narrowest spread
# is kept; the net keeps its extracted wire with one more pin beside a pin
# it had. A buffer left without loads goes, and so does each buffer ahead
# of it that it leaves without loads.
# Nets of the ungated clk tree (a buffer drives each, and no clock gate
# lies between it and clk) with a load within reach um of a point, as
# {distance load net}, nearest first. The nets ahead of the clock gates
# count too: in top-22 every register within 77 um of u_regs.cfg_we[6] sat
# behind a gate of bank 2.
proc ungated_clock_nets_near {here reach} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match tilebranch_* [[$driver getInst] getName]]} continue
    set nearest ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set d [distance $here [centre $load]]
      if {$nearest eq "" || $d < [lindex $nearest 0]} {
        set nearest [list $d $load]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $reach} continue
    if {[clock_gate_of [lindex $nearest 1]] ne ""} continue
    set arrival [clock_arrival [get_pins [string map {\\ {}} [[$driver getInst] getName]]/Y]]
    if {$arrival eq ""} continue
    lappend found [list {*}$nearest $net]
  }
  return [lsort -real -index 0 $found]
}
set rehang_index 0
proc rehang_register {pin offset corner} {
  global block rehang_index
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set here [centre $iterm]
  set found {}
  foreach candidate [ungated_clock_nets_near $here $::env(TOP_ECO_REHANG_REACH)] {
    if {[lindex $candidate 2] ne $old_net} {
      lappend found $candidate
    }
  }
  set found [lrange $found 0 [expr {$::env(TOP_ECO_REHANG_CANDIDATES) - 1}]]
  set before [spread_score [port_spread]]
  set best ""
  foreach candidate $found {
    lassign $candidate distance load net
    incr rehang_index
    set name ecotap_$rehang_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ECO_CLOCK_BUFFER)] $name]
    lassign [centre $load] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    set score [spread_score [port_spread]]
    $iterm disconnect
    $iterm connect $old_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap_net
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $load $distance]
    }
  }
  if {$best eq "" || [lindex $best 0] >= $before} {
    note [format "%s is %+.1f ps at %s and behind no clock gate; no tap from an ungated net within %s um narrows the spread (%d tried): stop" \
      [get_full_name $pin] $offset $corner $::env(TOP_ECO_REHANG_REACH) [llength $found]]
    return 0
  }
  lassign $best score net load distance
  incr rehang_index
  set name ecotap_$rehang_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ECO_CLOCK_BUFFER)] $name]
  lassign [centre $load] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  $iterm disconnect
  $iterm connect $tap_net
  set gone {}
  set driver [$old_net getFirstOutput]
  while {$driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    lappend gone [$inst getName]
    destroy_buffer [$inst getName]
    set old_net $upstream
    set driver [$old_net getFirstOutput]
  }
  note [format "%s is %+.1f ps at %s and behind no clock gate: %s from %s beside %s/%s (%.0f um away), spread %.1f to %.1f ps%s" \
    [get_full_name $pin] $offset $corner $name [$net getName] [[$load getInst] getName] [[$load getMTerm] getName] $distance \
    $before $score [expr {[llength $gone] ? ", buffers left without loads removed: [join $gone { }]" : ""}]]
  return 1
}

# An early register behind no gate takes a delay buffer at its clock pin,
# the cell of TOP_ECO_SKEW_BUFFERS that gives the narrowest spread, if any
# narrows it. In top-27 the tap that took u_regs.cfg_we[5] from +75.7 ps
# left it at -54.9 ps at SS, and no other tap narrowed the spread.
proc delay_register {pin offset corner} {
  global gate_delay_index
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set before [spread_score [port_spread]]
  set best ""
  foreach cell $::env(TOP_ECO_SKEW_BUFFERS) {
    incr gate_delay_index
    set name ecodelay_$gate_delay_index
    insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [[$iterm getNet] getName]]] \
      -load_pins [list $pin] -location $location -buffer_name $name -net_name ${name}_net
    set name [[[[$iterm getNet] getFirstOutput] getInst] getName]
    set score [spread_score [port_spread]]
    note [format "%s: %s at its clock pin gives %.1f ps" [get_full_name $pin] $cell $score]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $cell]
    }
    bypass_buffer $name
    destroy_buffer $name
  }
  if {$best eq "" || [lindex $best 0] >= $before} {
    note [format "%s is %+.1f ps early at %s and behind no clock gate; no delay buffer narrows the spread: stop" \
      [get_full_name $pin] $offset $corner]
    return 0
  }
  lassign $best score cell
  incr gate_delay_index
  set name ecodelay_$gate_delay_index
  insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [[$iterm getNet] getName]]] \
    -load_pins [list $pin] -location $location -buffer_name $name -net_name ${name}_net
  note [format "%s is %+.1f ps early at %s and behind no clock gate: %s (%s) at its clock pin, spread %.1f to %.1f ps" \
    [get_full_name $pin] $offset $corner $name $cell $before $score]
  return 1
}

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
    # A register behind no gate moves to another ungated tree net nearby,
    # or, early and with no tap that helps, takes a delay buffer.
    if {![rehang_register $pin $offset $corner] && ($offset > 0 || ![delay_register $pin $offset $corner])} {
      break
    }
    set worst [port_spread]
    continue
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
    # TOP_ECO_SKEW_BUFFERS that gives the narrowest spread. A long clock
    # net routed again came back later than its extraction (top-17), which
    # moves an early gate towards the mean, so a gate beyond
    # TOP_ECO_PORT_GUARD takes its buffer however long the net is (top-26:
    # the word gate at -59.5 ps behind a net of 111 um).
    set span [net_span [[$gate findITerm CLK] getNet]]
    if {$span > $::env(TOP_ECO_MOVE_SPAN) && abs($offset) <= $::env(TOP_ECO_PORT_GUARD)} {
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
eco_finish 5_4_eco_placed.odb $trimmed
