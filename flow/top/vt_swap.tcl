# SLVT SWAPS ON THE ROUTED TOP
# The routed top is timed on its own extraction at both corners, and LVT
# cells on each path below TOP_SWAP_SETUP_TARGET ps of setup slack become
# their SLVT twins while every hold path through them keeps
# TOP_SWAP_HOLD_MARGIN ps (flow/common/vt_swap.tcl). The wires stay as
# routed.
source $::env(TOP_ROOT)/flow/top/open.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
set ::clock_tree_built 1
set source $::env(TOP_BUILD)/5_route.odb
top_read $source
if {![design_is_routed]} {
  error "vt_swap: unrouted nets remain"
}

# As in the final stage: M8 and M9 get the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(TOP_BUILD)/5_3_swap.spef
write_spef $spef
top_constrain $spef
set_propagated_clock [all_clocks]

set swaps [vt_swap $::env(TOP_SWAP_SETUP_TARGET) $::env(TOP_SWAP_HOLD_MARGIN) \
  $::env(TOP_BUILD)/reports/5_3_swaps.txt]
vt_swap_apply $source $swaps $::env(TOP_BUILD)/5_3_swap.odb
