source $::env(TOP_ROOT)/flow/top/eco_common.tcl

# TILE PIN ECO ON THE HOLD ECO'S ROUTED TOP
# Flat timing of top-18 (both netlists with their own parasitics) missed
# where the tile's timing view and the flat netlist part ways at the
# tile's pins:
# - Hold inside rings 11 and 2 (-1.1 and -0.6 ps at FF): the tile's own
#   sign-off drives its clk pin with a BUFx4, and the top delivered 66 to
#   74 ps of clock slew at FF (81 to 86 ps at SS) to those pins. The tile's
#   clk pin holds 12.7 fF, and the first ECO's buffers for rings 0, 5 and 6
#   stood halfway, 25 to 40 um from the pin, so those pins still read 58
#   to 71 ps at SS after the route, against 28 ps on the ECO's estimate.
#   Here each tile clk pin over TOP_ECO3_TILE_CLOCK_SLEW ps at SS gets its
#   driver beside it: a buffer that drives that pin alone is moved there,
#   and a tree net's pin gets a new TOP_ECO_CLOCK_BUFFER there.
# - Setup into rings 2 and 3 (-27.5 ps at SS), from u_regs.cfg_addr[2]:
#   the configuration broadcast reached the tile pins with up to 235 ps of
#   slew, and the view's input constraints are single values measured with
#   a BUFx4 at the pin, while in the flat netlist the tile's first buffer
#   behind the pin took 45 ps more. Here the buffers and inverters that
#   drive a tile input over TOP_ECO3_TILE_INPUT_SLEW ps at SS, back to the
#   first other cell, become their SLVT twins (same outline and pins, so
#   their wires stay), which sharpens the edge and speeds the path.
# Hold is then repaired as in the hold ECO, and the touched nets are
# routed again.
eco_open eco_tile 5_10_eco_tile 5_8_eco.odb 5_9_eco.spef
eco_begin
set eco_index 5000

eco_report_slews

# TILE CLOCK PINS
# The new buffer stands TOP_ECO3_TILE_SIDE um into the spine from the pin:
# the rotor column's pins face east, the stator column's west.
set die [$block getDieArea]
set die_mid [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
proc beside_pin {pin} {
  global die_mid
  lassign [pin_centre $pin] x y
  set side $::env(TOP_ECO3_TILE_SIDE)
  return [list [expr {$x < $die_mid ? $x + $side : $x - $side}] $y]
}
set tile_clock 0
set relocated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_tile"} continue
  set pin [get_pins [string map {\\ {}} [$inst getName]]/clk]
  set slew [pin_slew $pin]
  if {$slew <= $::env(TOP_ECO3_TILE_CLOCK_SLEW)} continue
  set net [get_nets -of_objects $pin]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set dinst [[sta::sta_to_db_pin $driver] getInst]
  set target [beside_pin $pin]
  set loads [llength [get_pins -of_objects $net]]
  if {[string match BUF* [[$dinst getMaster] getName]] && $loads == 2} {
    set old [$dinst getLocation]
    $dinst setLocation [ord::microns_to_dbu [lindex $target 0]] [ord::microns_to_dbu [lindex $target 1]]
    dict set relocated [$dinst getName] 1
    set what "[$dinst getName] moved beside it"
  } else {
    set name [eco_buffer $::env(TOP_ECO_CLOCK_BUFFER) $net $pin $target]
    [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
    set what "$name beside it"
  }
  set setup [worst_setup]
  incr tile_clock
  note [format "tile clock pin %s: %.1f ps at SS, %s: %.1f ps before the route, setup %.1f ps" [get_full_name $pin] $slew $what [pin_slew $pin] $setup]
}
note "$tile_clock tile clock pins given a driver beside them"

# TILE INPUTS
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $name] || ![regexp {_L$} $name]} {
    return ""
  }
  return [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
}
set swapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_tile"} continue
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
    if {[sta::pin_direction $pin] ne "input" || [sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slew [pin_slew $pin]
    if {$slew <= $::env(TOP_ECO3_TILE_INPUT_SLEW)} continue
    set chain {}
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set drv [$net getFirstOutput]
      if {$drv eq "NULL"} break
      set cell [$drv getInst]
      set twin [slvt_twin $cell]
      if {$twin eq ""} break
      lappend chain $cell $twin
      set input ""
      foreach it [$cell getITerms] {
        if {[$it isInputSignal]} {
          set input $it
          break
        }
      }
      if {$input eq ""} break
      set net [$input getNet]
    }
    foreach {cell twin} $chain {
      if {[dict exists $swapped [$cell getName]]} continue
      dict set swapped [$cell getName] [[$cell getMaster] getName]
      $cell swapMaster $twin
    }
    note [format "tile input %s: %.1f ps at SS, %d cells on its driving chain now SLVT" [get_full_name $pin] $slew [expr {[llength $chain] / 2}]]
  }
}
note "[dict size $swapped] cells swapped to SLVT for tile inputs"
eco_slack "after the tile pin edits"

# HOLD
eco_repair_hold

# PLACEMENT AND REROUTING
eco_place $relocated
eco_finish 5_10_eco_placed.odb $swapped
