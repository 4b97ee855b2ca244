set source 3_place
if {[info exists ::env(TILE_IMAGE_SOURCE)]} {
  set source $::env(TILE_IMAGE_SOURCE)
}
read_db $::env(TILE_BUILD)/$source.odb

# LAYOUT PICTURE
# Cells, signal pins and the slice registers highlighted. The supply
# straps, every 2.7 um, would hide the cells and are left out.
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/V1" visible false
  gui::set_display_controls "Layers/V2" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      gui::highlight_inst [$inst getName] 3
    }
  }
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 1000.0}] $::env(TILE_IMAGE)
}
gui::show $view false
