source $::env(TOP_ROOT)/flow/top/open.tcl
set ::clock_tree_built 1
set stem $::env(TOP_ECO_ROUTE_STEM)
set reports $::env(TOP_BUILD)/reports

# AN ECO OF SWAPS ONLY
# The ECO stage's list (flow/top/eco_common.tcl, eco_finish) says whether it
# changed anything but masters. If not, its swaps are made on the routed
# database that it read, TOP_ECO_ROUTE_BASE, so that no net loses its wires,
# and nothing is routed. Each new master must have the outline, pins and
# routing-layer obstructions of the old one, shape for shape, or the stage
# fails.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    # The twins' obstructions differ on their threshold implant layers
    # (LVTN against SLVTN), which the router does not read.
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend boxes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes obstructions [lsort $boxes]
  return $shapes
}
set swap_list $::env(TOP_BUILD)/$::env(TOP_ECO_ROUTE_FROM).swaps
set in [open $swap_list]
set swap_lines [split [string trim [read $in]] \n]
close $in
set swap_only [expr {[lindex $swap_lines 0] eq "swap-only"}]
if {!$swap_only && [lindex $swap_lines 0] ne "route"} {
  error "eco_route: $swap_list does not say swap-only or route"
}
if {$swap_only} {
  top_open $::env(TOP_BUILD)/$::env(TOP_ECO_ROUTE_BASE).odb
  set block [ord::get_db_block]
  foreach line [lrange $swap_lines 1 end] {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_route: swap $line names no cell or master in $::env(TOP_ECO_ROUTE_BASE)"
    }
    if {[master_shapes [$inst getMaster]] ne [master_shapes $master]} {
      error "eco_route: $master_name differs in shape from [[$inst getMaster] getName] at $name"
    }
    $inst swapMaster $master
  }
  puts "eco_route: stage $::env(TOP_ECO_ROUTE_FROM) only swapped [expr {[llength $swap_lines] - 1}] masters; made on $::env(TOP_ECO_ROUTE_BASE), every wire kept"
} else {
  top_open $::env(TOP_BUILD)/$::env(TOP_ECO_ROUTE_FROM).odb
  set block [ord::get_db_block]
}

# DETAILED ROUTE AFTER AN ECO
# On a database with wires the router's first iterations run in incremental
# mode: only nets without wires are routed, and every region is checked.
# Only the first of them takes such nets from their guides; a step session
# that began with a repair pass routed none of them in 58 min (top-12). The
# router stops after TOP_ECO_DRT_END_ITER iterations, counted from zero, or
# earlier once no marker is left.
# An ECO that changed no net leaves every wire in place, and the router
# would only check the whole top again (about 30 minutes on top-22, 42 on
# top-25): see the swap list below.

# PINS WITHOUT ACCESS
# In incremental mode the router analyses pin access for nets without wires
# only. When a later iteration rips up an untouched net, a pin of it can
# lack an access point, and the route stops with DRT-1231 (top-23's first
# ECO route, on u_ahb_port.req_wdata[20]$_DFF_P_/SE, whose stored access
# point was present and whose neighbours had not changed). The stopped
# session lists the pin in TOP_ECO_NO_ACCESS and fails, and
# flow/top/eco_route.sh starts a new one from the ECO's database, which
# takes the wires off the nets of the listed pins before it routes. A
# router run again inside the stopped session began from its half-routed
# state and did not converge (top-23: 1,134 markers left after six
# iterations).
set listed {}
set list_file $::env(TOP_ECO_NO_ACCESS)
if {[file exists $list_file]} {
  set in [open $list_file]
  set listed [split [string trim [read $in]] \n]
  close $in
}
foreach pin $listed {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: listed pin $pin is not in the database"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_route: $pin lacked access in an earlier session; net [[$iterm getNet] getName] is routed again"
}
proc access_failures {} {
  set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set pins {}
  if {[file exists $path]} {
    set in [open $path]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $in]] {
      lappend pins $pin
    }
    close $in
  }
  return $pins
}
if {$swap_only} {
  puts "eco_route: nothing to route after stage $stem"
} elseif {[catch {detailed_route -output_drc $reports/${stem}_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TOP_ECO_DRT_END_ITER)} message]} {
  after 2000
  set new {}
  foreach pin [access_failures] {
    if {$pin ni $listed && $pin ni $new} {
      lappend new $pin
    }
  }
  if {[string match *DRT-1231* $message] && [llength $new]} {
    set out [open $list_file a]
    foreach pin $new {
      puts $out $pin
    }
    close $out
  }
  error "eco_route: $message, new pins without access: $new"
}
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain after stage $stem"
}

# ANTENNAS, FILL
check_antennas -report_file $reports/${stem}_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement -verbose
top_global_connect
write_db $::env(TOP_BUILD)/${stem}_eco.odb
