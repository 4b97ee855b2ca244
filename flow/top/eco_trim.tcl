source $::env(TOP_ROOT)/flow/top/eco_common.tcl
source $::env(TOP_ROOT)/flow/top/tile_latency.tcl

# TILE TRIM ON THE THIRD ECO'S ROUTED TOP
# The first ECO sets the tiles' clock offsets on the swap stage's
# extraction, and its own route can change what couples onto the branch's
# long nets afterwards, so the offsets are set again here, on the
# extraction of the last route of the flow (5_12_eco.spef). Only masters
# change, to Vt twins of the same outline and pins, and the database read
# here is written back with them: every wire stays, nothing is routed, and
# the extraction stays valid for the final database.
#
# Two kinds of trim point:
#   - the tile branch's buffers (its root, each column's arm and trunk, each
#     half's star buffer, each tile's buffer and pin buffer), which move the
#     tiles below them;
#   - the delay stages between the clk port and the register tree (the first
#     ECO's ecostage_* and the tree stage's clk_tree_delay*), which move
#     every register of the top, and so every tile against them at once, the
#     other way. They let a tile whose own path is LVT throughout come later.
# Two passes of single swaps, each kept only if it scores better:
#   - spread: the widest corner's spread of the tiles as a share of its
#     window (branch points only, since a reference stage moves every tile
#     alike);
#   - window: the largest distance of a tile from its window's centre as a
#     share of the half-width, then the sum of the fourth powers of those
#     distances (every point).
# A swap is kept only while setup at every corner stays at or above the
# lesser of its value before the trim and TOP_ECO_SETUP_MARGIN, and hold at
# TOP_ECO_HOLD_CORNERS at or above the lesser of its value before and
# TOP_ECO_HOLD_MARGIN.
eco_open eco_trim 5_13_eco_trim 5_11_eco.odb 5_12_eco.spef

# PROCS OF THE FIRST ECO
# The offsets, scores and branch points are the first ECO's step-0 procs;
# only the proc commands of flow/top/eco.tcl are run, so that the first
# ECO's own stage keeps its inputs.
set in [open $::env(TOP_ROOT)/flow/top/eco.tcl]
set command ""
foreach line [split [read $in] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^proc\s} $command]} {
    eval $command
  }
  set command ""
}
close $in
set cached_top_mean ""

# REFERENCE POINTS
# The chain of delay stages from the clk port's load on the register tree's
# side, one load each, down to the first cell that is no delay stage.
proc reference_points {} {
  lassign [root_inputs] tree_input branch_input
  if {$tree_input eq ""} {
    error "eco_trim: the clk port drives no register tree input"
  }
  set points {}
  set inst [$tree_input getInst]
  while {[string match clk_tree_delay* [$inst getName]] || [string match ecostage_* [$inst getName]]} {
    lappend points $inst
    set next ""
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set next [$iterm getInst]
      }
    }
    if {$loads != 1} break
    set inst $next
  }
  return $points
}

# The tree stage marked the branch and its delay stages dont_touch, and a
# dont_touch cell takes no new master (ODB-0368): the mark is lifted during
# the trim and set again after it.
set branch_points [trim_points]
set reference_points [reference_points]
set masters {}
set held {}
foreach inst [concat $branch_points $reference_points] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
note "branch points: [llength $branch_points]; reference points: [join [lmap inst $reference_points {format %s/%s [$inst getName] [[$inst getMaster] getName]}] {, }]"

# SLACK GUARD
proc slack_table {} {
  set table {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set table $corner max [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set table $corner min [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $table
}
set slack_before [slack_table]
proc slack_floor {corner check} {
  global slack_before
  if {$check eq "max"} {
    return [expr {min([dict get $slack_before $corner max], $::env(TOP_ECO_SETUP_MARGIN))}]
  }
  if {$corner ni $::env(TOP_ECO_HOLD_CORNERS)} {
    return -1e9
  }
  return [expr {min([dict get $slack_before $corner min], $::env(TOP_ECO_HOLD_MARGIN))}]
}
proc slack_kept {} {
  set table [slack_table]
  foreach corner $::env(CORNERS) {
    foreach check {max min} {
      if {[dict get $table $corner $check] < [slack_floor $corner $check] - 0.05} {
        return [format "%s %s %.1f ps under %.1f" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
          [dict get $table $corner $check] [slack_floor $corner $check]]
      }
    }
  }
  return ""
}

# SCORES
# A branch swap moves no register of the top, so the top's mean is taken
# once a round for those; a reference swap is scored on a fresh mean.
proc score_with {mode inst twin reference} {
  global cached_top_mean
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {$reference} {
    set cached [list $cached_top_mean]
    set cached_top_mean ""
  }
  set score [trim_score $mode]
  $inst swapMaster $master
  if {$reference} {
    set cached_top_mean [lindex $cached 0]
  }
  return $score
}

# A spread swap must narrow the spread itself; a window swap may also
# only lower the sum, which pulls every tile toward its centre.
proc trim_improves {mode a b} {
  if {$mode eq "spread"} {
    return [expr {[lindex $a 0] < [lindex $b 0] - 1e-3}]
  }
  return [trim_better $a $b]
}
proc candidate_order {a b} {
  if {[trim_better [lindex $a 0] [lindex $b 0]]} {
    return -1
  }
  if {[trim_better [lindex $b 0] [lindex $a 0]]} {
    return 1
  }
  return 0
}

# Each round scores every swap once and takes the best that improves; a
# swap that the slack guard refuses is undone, and the next best of the
# same scores is tried, since nothing else changed. A refused swap is not
# tried again in the same pass.
proc trim_pass {mode rounds} {
  global cached_top_mean branch_points reference_points
  set refused {}
  set points [lmap inst $branch_points {list $inst 0}]
  if {$mode eq "window"} {
    lappend points {*}[lmap inst $reference_points {list $inst 1}]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set cached_top_mean [top_mean_arrival clk [registers_under ""]]
    set current [trim_score $mode]
    set candidates {}
    foreach point $points {
      lassign $point inst reference
      foreach twin [vt_twins [[$inst getMaster] getName]] {
        if {[dict exists $refused "[$inst getName] [$twin getName]"]} continue
        lappend candidates [list [score_with $mode $inst $twin $reference] $inst $twin $reference]
      }
    }
    set kept 0
    foreach candidate [lsort -command candidate_order $candidates] {
      lassign $candidate score inst twin reference
      if {![trim_improves $mode $score $current]} break
      set from [[$inst getMaster] getName]
      $inst swapMaster $twin
      set cached_top_mean ""
      set lost [slack_kept]
      if {$lost ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $from]
        dict set refused "[$inst getName] [$twin getName]" 1
        note [format "%s: %s from %s to %s refused: %s" $mode [$inst getName] $from [$twin getName] $lost]
        continue
      }
      note [format "%s: %s%s from %s to %s, %.2f, now %s" $mode [$inst getName] \
        [expr {$reference ? " (reference)" : ""}] $from [$twin getName] [lindex [trim_score $mode] 0] [tile_offset_text]]
      set kept 1
      break
    }
    if {!$kept} {
      note [format "%s: no swap improves on %.2f within the slack guard: stop" $mode [lindex $current 0]]
      break
    }
  }
  set cached_top_mean ""
}

# TRIM
note "tiles before the trim: [tile_offset_text] (windows: slow $::env(TOP_TILE_WINDOW_SLOW), fast $::env(TOP_TILE_WINDOW_FAST))"
note [format "tiles at %.2f of their windows' half-widths" [tile_window_score]]
trim_pass spread $::env(TOP_TRIM_ROUNDS)
trim_pass window $::env(TOP_TRIM_ROUNDS)
note [format "tiles after the trim: %s, at %.2f of their windows' half-widths" [tile_offset_text] [tile_window_score]]
foreach inst $held {
  $inst setDoNotTouch 1
}

# SWAPS AND REPORTS
set swaps 0
dict for {name master} $masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    incr swaps
    note "swap $name $master to $now"
  }
}
note "$swaps trim points swapped"
eco_slack "after the trim"
set outside [top_tile_report 5_13_eco_trim]
if {[llength $outside] > 0} {
  note "[llength $outside] tile offsets outside their windows after the trim: [join $outside {, }]"
} else {
  note "every tile inside both windows"
}
close $log
write_db $::env(TOP_BUILD)/5_13_eco.odb
