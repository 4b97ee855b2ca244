set source 3_place
if {[info exists ::env(TOP_IMAGE_SOURCE)]} {
  set source $::env(TOP_IMAGE_SOURCE)
}
read_db $::env(TOP_BUILD)/$source.odb

# PLACEMENT PICTURE
# Tiles, SRAMs, the top's cells, blockages and pins; no supply wiring, which
# would hide the cells at this scale.
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 2400.0}] $::env(TOP_IMAGE)
}
gui::show $view false
