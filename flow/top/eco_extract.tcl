source $::env(TOP_ROOT)/flow/top/open.tcl
set ::clock_tree_built 1

# EXTRACTION OF AN ECO'S ROUTED TOP
# As in the swap and final stages: M8 and M9 get the extraction rules'
# resistance, and ASAP7 has one set of rules for every corner. The database
# in memory loses the router's patches in extraction, so it is not written.
top_open $::env(TOP_BUILD)/$::env(TOP_ECO_EXTRACT_FROM).odb
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/$::env(TOP_ECO_EXTRACT_TO).spef
