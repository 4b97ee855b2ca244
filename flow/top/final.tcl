source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/top/reports.tcl
source $::env(TOP_ROOT)/flow/top/tile_latency.tcl
set ::clock_tree_built 1
top_read $::env(TOP_BUILD)/5_13_eco.odb
top_global_connect

# NAMES
# A net named like an instance stops Yosys from reading the netlist: the
# clock tree stage named each SRAM tap buffer and its output net alike
# (clktap_N), and sign-off's netlist reader refused it (top-11). Such nets
# take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    puts "final: net $name renamed ${name}_net"
  }
}

# DATABASE, DEF AND NETLIST
# The DEF goes to the flow's results folder, because the layer map that
# streams the GDS finds its LEFs relative to the DEF. Both are written
# before extraction, which drops the router's patches. Taps and fillers stay
# out of the netlist.
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(TOP_BUILD)/6_final.v -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)]

# EXTRACTION
# M8 and M9 have no resistance in the platform; the extraction rules give
# 8.4 and 8.9 mohm/um. ASAP7 has one set of rules, so both corners read
# one SPEF.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/6_final.spef
top_constrain $::env(TOP_BUILD)/6_final.spef
set_propagated_clock [all_clocks]

# REPORTS
top_reports 6_final
top_tile_report 6_final
