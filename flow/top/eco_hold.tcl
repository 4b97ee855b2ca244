source $::env(TOP_ROOT)/flow/top/eco_common.tcl

# HOLD ECO ON THE FIRST ECO'S ROUTED TOP
# The first ECO (eco.tcl) moved the word gate's clock pin and a result
# gate's tap to earlier tree nets. Their new wires were not in its
# extraction, and on top-17 the route gave the leaf net that they joined
# 15 fF more: u_sums.u_gate_stage1, on the same net, came 69 ps late at its
# gate at FF, and hold went from +8.0 to -20.3 ps on the registers behind
# it. This pass reads the extraction of that route (stage 5_6_eco), reports
# the port registers' spread and the slews again, and repairs hold only,
# with TOP_ECO_HOLD_BUFFER cells beside the endpoints' pins, whose short
# new nets are all that the timer reads without parasitics.
eco_open eco_hold 5_7_eco_hold 5_5_eco.odb 5_6_eco.spef
eco_begin
set eco_index 5000

eco_report_slews

# HOLD
eco_repair_hold

# PLACEMENT AND REROUTING
eco_place
eco_finish 5_7_eco_placed.odb
