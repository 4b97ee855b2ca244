source $::env(TILE_ROOT)/flow/common/liberty.tcl
source $::env(TILE_ROOT)/flow/common/checks.tcl
read_db $::env(TILE_BUILD)/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. Straps on M5 cross the whole tile and
# are its supply pins, which the top's M6 straps join. The drop along the
# thin rails grows with the square of the strap pitch: at 10.8 um the rails
# alone lost about 30 mV between straps, so the pitch is 2.7 um, which
# leaves about 86% of the M5 tracks to signals.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TILE_STRAP_PITCH) \
  -offset [expr {$::env(TILE_STRAP_PITCH) / 2.0}] -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
flow_check_supplies

write_db $::env(TILE_BUILD)/2_floorplan.odb
