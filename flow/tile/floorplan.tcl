source $::env(TILE_ROOT)/flow/common/scan.tcl
source $::env(TILE_ROOT)/flow/common/checks.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(TILE_ROOT)/flow/common/liberty.tcl
read_verilog $::env(TILE_BUILD)/1_synth.v
link_design $::env(DESIGN_NAME)
flow_read_sdc $::env(SDC_FILE)

# SCAN FLOPS
set swapped [scan_swap_flops]
set plain [scan_plain_flops]
if {[llength $plain] > 0} {
  error "floorplan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
scan_connect_enable scan_en
puts "floorplan: $swapped flops swapped to SDFH"

# OUTLINE
# The core holds the scan netlist at the planned utilization. The die is a
# 2:1 rectangle around it, rows and sites rounded down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {2 * $row_height}]
set aspect $::env(TILE_ASPECT)

set core_area [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
# (aspect * h + 2 * margin * (aspect - 1)) * h = core area, for core height h
set linear [expr {2.0 * $margin * ($aspect - 1)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
if {[llength $::env(TILE_OUTLINE)] == 2} {
  lassign $::env(TILE_OUTLINE) die_width die_height
  set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  if {abs($core_height + 2 * $margin - $die_height) > 0.001} {
    error "floorplan: outline height $die_height is not a whole number of rows"
  }
}
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "floorplan: scan netlist %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $die_width $die_height $core_width $core_height $utilization]

# The logic area stays with the database, for the floorplan check after repair.
odb::dbDoubleProperty_create $block fse_scan_netlist_area_um2 $cell_area

# TIE CELLS
# One tie cell for each load, beside it, before placement spreads them.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set lib_port [get_lib_pins -quiet */$cell/$port]
  repair_tie_fanout -separation 0.5 [lindex $lib_port 0]
}

# PINS
# Every pin is on the east edge on M4, in the order of the interface table
# and ascending bit order from south to north, so that the stator column's
# mirrored copy keeps the same order facing the spine.
set port_order {
  clk rst_n tin_valid tin_first tin_last tin_start tin_data
  tout_valid tout_data cfg_we cfg_addr cfg_wdata cfg_rdata
  scan_en test_mode scan_in scan_out
}
set pins {}
foreach port $port_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[string first "$port\[" $name] == 0} {
      lappend bits [list [string range $name [string length "$port\["] end-1] $name]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port $port"
  }
  foreach entry [lsort -integer -index 0 $bits] {
    lappend pins [lindex $entry 1]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, [llength $pins] in the pin order"
}

set layer [[$block getTech] findLayer $::env(TILE_PIN_LAYER)]
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  if {$y >= $margin * $dbu && $y <= ($die_height - $margin) * $dbu} {
    lappend tracks $y
  }
}
set pitch_tracks [expr {min(3, [llength $tracks] / [llength $pins])}]
if {$pitch_tracks < 2} {
  error "floorplan: [llength $pins] pins don't fit the east edge at two tracks each"
}
set first_track [expr {([llength $tracks] - ([llength $pins] - 1) * $pitch_tracks) / 2}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_depth [expr {8 * $pin_width}]
set index 0
foreach pin $pins {
  set y [expr {double([lindex $tracks [expr {$first_track + $index * $pitch_tracks}]]) / $dbu}]
  place_pin -pin_name $pin -layer $::env(TILE_PIN_LAYER) -location [list $die_width $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary -placed_status
  incr index
}
set pin_pitch [expr {$pitch_tracks * double([$layer getPitchY]) / $dbu}]
set first_y [expr {double([lindex $tracks $first_track]) / $dbu}]
puts [format "floorplan: %d pins on the east edge at %.3f um, from y %.3f to %.3f um" \
  [llength $pins] $pin_pitch $first_y [expr {$first_y + ($index - 1) * $pin_pitch}]]

# WELL TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

write_db $::env(TILE_BUILD)/2_1_floorplan.odb
