source $::env(TOP_ROOT)/flow/top/open.tcl
top_open $::env(TOP_BUILD)/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the spine rows, straps on M5 to M7, and the main
# mesh on M8 and M9, which carries the feed points at bump pitch. M6 and M7
# also cross the tile columns and pick up the tiles' M5 straps. The M5 to
# M7 pitches are set by the drop into the tiles and along the spine rails
# (run top-04).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0

# The kit's default vias break the V6 and V8 spacing rules, hence the cut
# pitches on those two connections.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# Each tile brings VDD and VSS up to its own M5 straps, which the top's M6
# straps cross.
define_pdn_grid -name tile -macro -cells fse_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMS
# The SRAM supply pins are M4 bars across the macro. M5 straps over each SRAM
# join them to the M6 straps above.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

top_write 2_floorplan
