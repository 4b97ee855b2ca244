source $::env(TOP_ROOT)/flow/common/scan.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(TOP_ROOT)/flow/common/liberty.tcl
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} { ord::microns_to_dbu $microns }
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_near {value grid} { expr {round($value / $grid) * $grid} }

# SCAN FLOPS
# The top's own flops become scan flops here. They are stitched into chains
# 8 to 11 by domain once they have a place.
set swapped [scan_swap_flops]
set plain [scan_plain_flops]
if {[llength $plain] > 0} {
  error "floorplan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
scan_connect_enable scan_en
puts "floorplan: $swapped flops swapped to SDFH"

# OUTLINE
# The die holds two columns of six tiles with the spine between them. Its
# height follows from the tile outline, so a new tile abstract resizes it.
set tile [$db findMaster fse_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram [$db findMaster fakeram7_64x256]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Each column holds half the rings, one tile a row.
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_tile"} {
    incr tile_count
  }
}
if {$tile_count == 0 || $tile_count % 2} {
  error "floorplan: $tile_count tiles, expected an even count"
}
set tile_rows [expr {$tile_count / 2}]

set track_grid 0.048                  ;# M4 and M5 pitch, so that macro pins land on tracks
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)
set spine $::env(TOP_SPINE)
set keepout $::env(TOP_KEEPOUT)
set sram_halo $::env(TOP_SRAM_HALO)
set pin_clearance 1.0                 ;# free strip beside the tile pin edges

# The core starts one margin in, on the site and row grid. Tile rows sit on
# the M4 track grid so that the tile pins line up with the top's tracks.
set core_west [snap_up $margin $site_width]
set core_south [snap_up $margin $row_height]

proc row_bottom {row} {
  global core_south tile_height channel track_grid
  snap_up [expr {$core_south + $row * ($tile_height + $channel)}] $track_grid
}

set column_top [expr {[row_bottom [expr {$tile_rows - 1}]] + $tile_height}]
set core_north [expr {$core_south + [snap_up [expr {$column_top - $core_south}] $row_height]}]
# An even number of sites puts the spine axis, and the keep-out, on the die's centre.
set core_sites [expr {int(ceil((2 * $tile_width + $spine) / $site_width - 1e-6))}]
set core_sites [expr {$core_sites + $core_sites % 2}]
set core_east [expr {$core_west + $core_sites * $site_width}]
set die_height [expr {$core_north + $core_south}]
set die_width [expr {$core_east + $core_west}]
set axis [expr {$die_width / 2}]
set spine_west [expr {$core_west + $tile_width}]
set spine_east [expr {$core_east - $tile_width}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $::env(MAKE_TRACKS)

puts [format "floorplan: %d tile rows of %.3f x %.3f um, die %.3f x %.3f um, spine from x %.3f to %.3f um" \
  $tile_rows $tile_width $tile_height $die_width $die_height $spine_west $spine_east]

# TILES
# Rotor ring r sits in row R/2-1-r of the west column, pins east (R0), for R
# rings. Stator ring r sits in row r-R/2 of the east column, mirrored (MY) so
# that its pins face the spine too. Row 0 is the south row and holds both gap
# rings.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_tile"} continue
  if {![regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> ring]} {
    error "floorplan: no ring number in tile instance [$inst getName]"
  }
  if {$ring < $tile_rows} {
    set row [expr {$tile_rows - 1 - $ring}]
    set x $core_west
    set orient R0
  } else {
    set row [expr {$ring - $tile_rows}]
    set x $spine_east
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x [row_bottom $row]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# SRAMS
# Banks 0 (rotor inner rings) and 1 (rotor outer) feed the west column, so
# their SRAMs face west (R0). Banks 2 (stator inner) and 3 (stator outer)
# face east (MY). Both sides stand back to back on the spine axis. Each bank
# stacks its even SRAM over its odd one beside the rows it feeds: banks 0 and
# 3 just south of the keep-out beside the two north rows, banks 1 and 2
# beside rows 1 and 2.
# The even SRAM's first read-data pin lies 48 nm above its lower edge, and
# M4 needs 72 nm to the wide obstruction of an abutted SRAM below, so the
# two stand TOP_SRAM_GAP apart, a whole number of M4 tracks.
set stack_grid [expr {$row_height * 8}]   ;# 2.16 um, common to rows and M4 tracks
set sram_gap $::env(TOP_SRAM_GAP)
if {abs($sram_gap / 0.048 - round($sram_gap / 0.048)) > 1e-6} {
  error "floorplan: TOP_SRAM_GAP $sram_gap um is no whole number of M4 tracks"
}
set north_top [expr {$die_height - $keepout - $sram_halo}]
set south_center [expr {([row_bottom 1] + [row_bottom 2] + $tile_height) / 2}]
set stack_bottom(north) [snap_down [expr {$north_top - 2 * $sram_height - $sram_gap}] $stack_grid]
set stack_bottom(south) [snap_near [expr {$south_center - $sram_height - $sram_gap / 2}] $stack_grid]
set sram_west [snap_down [expr {$axis - $sram_width}] $site_width]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]} $name -> bank] || ![regexp {(even|odd)} $name -> parity]} {
    error "floorplan: no bank number or parity in SRAM instance $name"
  }
  set level [expr {$bank == 0 || $bank == 3 ? "north" : "south"}]
  set y [expr {$stack_bottom($level) + ($parity eq "even" ? $sram_height + $sram_gap : 0)}]
  if {$bank < 2} {
    place_macro -macro_name $name -location [list $sram_west $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $axis $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
  lappend srams $inst
}
if {[llength $srams] != 8} {
  error "floorplan: found [llength $srams] SRAMs, expected 8"
}

# ROWS
# Standard cells go in the spine only. Rows over the tile columns, their
# channels and the keep-out are removed, and the channels also get hard
# placement blockages, so that they carry nothing but the top's wires and
# straps.
proc cut_rows {x0 y0 x1 y1} {
  global block
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [dbu $x0] || [$bounds xMin] >= [dbu $x1]} continue
    if {[$bounds yMax] <= [dbu $y0] || [$bounds yMin] >= [dbu $y1]} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set bottom [$bounds yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x0] - $left) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $bottom $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$left + int(ceil(double([dbu $x1] - $left) / $spacing)) * $spacing}]
    set east_sites [expr {($right - $east_start) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $bottom $orient HORIZONTAL $east_sites $spacing
    }
  }
}

cut_rows 0 0 [expr {$spine_west + $pin_clearance}] $die_height
cut_rows [expr {$spine_east - $pin_clearance}] 0 $die_width $die_height

foreach column [list $core_west $spine_east] {
  for {set row 0} {$row < $tile_rows - 1} {incr row} {
    set y0 [expr {[row_bottom $row] + $tile_height}]
    set y1 [row_bottom [expr {$row + 1}]]
    odb::dbBlockage_create $block [dbu $column] [dbu $y0] [dbu [expr {$column + $tile_width}]] [dbu $y1]
  }
}

# KEEP-OUT
# The chip's process and thermal monitor sits here: no cells, and no wires on
# M1 to M5.
set keepout_box [list [expr {$axis - $keepout / 2}] [expr {$die_height - $keepout}] \
                      [expr {$axis + $keepout / 2}] $die_height]
cut_rows {*}$keepout_box
odb::dbBlockage_create $block {*}[lmap value $keepout_box {dbu $value}]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}[lmap value $keepout_box {dbu $value}]
}

# HOLD BUFFER ROOM
# SRAM inputs need about 50 ps of hold at every corner. A soft blockage along
# each pin edge keeps global placement out of a strip there, which the hold
# buffers of the tree stage can then take.
set hold_strip 5.0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[microns [$box xMin]] - $sram_halo - $hold_strip}]
  } else {
    set x0 [expr {[microns [$box xMax]] + $sram_halo}]
  }
  set strip [odb::dbBlockage_create $block [dbu $x0] [$box yMin] [dbu [expr {$x0 + $hold_strip}]] [$box yMax]]
  $strip setSoft
}

# PINS
# Streams, clk, rst_n and scan on the south edge across the spine on M5, in
# one row centred on the axis with clk and rst_n in the middle. AHB-Lite on
# the south half of the west edge on M6, from where its wires cross the
# rotor tiles on M6 and M7.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_south {pins x_start pitch} {
  set x $x_start
  foreach pin $pins {
    set x_track [expr {[snap_near [expr {$x - 0.012}] 0.048] + 0.012}]
    place_pin -pin_name $pin -layer M5 -location [list $x_track 0] -pin_size {0.024 0.6} \
      -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

proc place_west {pins y_start pitch} {
  set y $y_start
  foreach pin $pins {
    set y_track [expr {[snap_near [expr {$y - 0.016}] 0.064] + 0.016}]
    place_pin -pin_name $pin -layer M6 -location [list 0 $y_track] -pin_size {0.6 0.032} \
      -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
}

set south [concat {cur_valid cur_ready} [bus cur_data 64] [bus scan_in 12] {scan_en test_mode rst_n clk} \
  [bus scan_out 12] {res_valid res_ready} [bus res_data 128]]
set pitch $::env(TOP_PIN_PITCH)
place_south $south [expr {$axis - ([llength $south] - 1) * $pitch / 2}] $pitch

set ahb [concat {hclk hresetn hsel hready hwrite} [bus htrans 2] [bus hsize 3] [bus hburst 3] [bus hprot 4] \
  [bus haddr 16] [bus hwdata 32] {hreadyout hresp} [bus hrdata 32]]
place_west $ahb [expr {$core_south + 5.0}] $::env(TOP_AHB_PITCH)

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}
puts [format "floorplan: %d pins on the south edge from x %.3f um, %d on the west edge" \
  [llength $south] [expr {$axis - ([llength $south] - 1) * $pitch / 2}] [llength $ahb]]

# WELL TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $::env(TOP_BUILD)/2_1_floorplan.odb
