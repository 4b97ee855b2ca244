# TILE PARAMETERS
# The black-boxed tile comes out of the SystemVerilog reader with the
# generate variables of its RTL as instance parameters, which OpenROAD's
# netlist reader refuses. The tile has no parameters, so every one goes.
set dump_file $::env(OBJECTS_DIR)/tile_instances.il
tee -q -o $dump_file dump t:fse_tile
set dump [open $dump_file]
set parameters {}
foreach line [split [read $dump] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    lappend parameters $name
  }
}
close $dump
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:fse_tile
}
