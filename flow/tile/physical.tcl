# Taps and fillers, which have no function and stay out of the netlist.
proc tile_physical_masters {} {
  set masters [list $::env(TAP_CELL_NAME)]
  foreach filler $::env(FILL_CELLS) {
    lappend masters $filler
  }
  return $masters
}
