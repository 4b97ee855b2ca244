# ECO ON THE ROUTED TILE: SLVT CELLS ON THE SETUP-FAILING PATHS
# The hold repair at the clock-tree stage puts six or seven buffers on each
# sweep input into the window's input registers, judged on the placement
# estimate. After detailed routing these paths keep about 50 ps of hold
# slack at FF but miss setup at SS (tile-10: -25.0 ps on 54 endpoints).
# This stage times the routed tile on its own extraction at both corners
# and swaps LVT cells on each path below TILE_ECO_SETUP_TARGET ps of setup
# slack for their SLVT twins while every hold path through them keeps
# TILE_ECO_HOLD_MARGIN ps (flow/common/vt_swap.tcl). Removing the buffers
# was tried first: the router, run again on the routed tile with 53 nets
# unrouted, counted 990,910 violations in its first iteration and was
# stopped.
source $::env(TILE_ROOT)/flow/tile/open.tcl
source $::env(TILE_ROOT)/flow/common/vt_swap.tcl
set ::clock_tree_built 1
set source $::env(TILE_BUILD)/5_3_route.odb
tile_open $source
set_propagated_clock [all_clocks]
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(TILE_BUILD)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set swaps [vt_swap $::env(TILE_ECO_SETUP_TARGET) $::env(TILE_ECO_HOLD_MARGIN) \
  $::env(TILE_BUILD)/reports/5_4_eco_swaps.txt]
vt_swap_apply $source $swaps $::env(TILE_BUILD)/5_4_eco.odb
