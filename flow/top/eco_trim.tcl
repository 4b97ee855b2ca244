source $::env(TOP_ROOT)/flow/top/eco_common.tcl

# TILE TRIM ON THE THIRD ECO'S ROUTED TOP
# The first ECO sets the tiles' clock offset on the swap stage's extraction,
# and its own route can then change what couples onto the branch's long
# nets: in top-27 its slew step rerouted flux[295] away from the east arm,
# the arm lost about 8 fF, and rings 6 to 11 came about 23 ps earlier at SS.
# Here the third ECO's route is timed on its own extraction, and where a
# tile lies outside its windows, the first ECO's threshold swaps of branch
# buffers run again, both passes. Only masters change, to twins of the same
# outline and pins, and the database read here is written back with them,
# so every wire stays and nothing is routed.
eco_open eco_trim 5_13_eco_trim 5_11_eco.odb 5_12_eco.spef

# SWAP PASSES OF THE FIRST ECO
# Only the proc commands of flow/top/eco.tcl are run. Moving step 0's procs
# to a file of their own would change the first ECO's inputs and route
# every ECO again.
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
set trimmed {}

# The tree stage marked the branch dont_touch, and a dont_touch cell takes
# no new master (ODB-0368).
set masters {}
set held {}
foreach inst [trim_points] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# TRIM
note "tiles before the trim: [tile_offset_text] (windows: slow $::env(TOP_TILE_WINDOW_SLOW), fast $::env(TOP_TILE_WINDOW_FAST))"
if {[tile_window_score] > 1.0} {
  vt_trim spread $::env(TOP_ECO_TILE_TRIM_ROUNDS)
  vt_trim window $::env(TOP_ECO_TILE_TRIM_ROUNDS)
} else {
  note "every tile inside its windows: no swap"
}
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
note "$swaps branch buffers swapped"
eco_slack "after the trim"
set outside [top_tile_report 5_13_eco_trim]
if {[llength $outside] > 0} {
  note "[llength $outside] tile offsets outside their windows after the trim: [join $outside {, }]"
}
close $log
write_db $::env(TOP_BUILD)/5_13_eco.odb
