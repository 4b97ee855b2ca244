# MODE
# signoff names the mode (func or shift). The flow reads this file without
# one and then leaves scan_en and test_mode free, so that placement repairs
# the shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "fse_tile.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 5000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional operation holds both test inputs low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift holds the scan enable high and every clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
# The tile's timing views set the pin slews themselves, from the bounds that
# the top holds the tile's pins to, because write_timing_model counts a
# driving cell's delay into every arc.
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK OFFSET WINDOW
# Mean clock arrival at the tile's registers less the mean at the top's own
# registers, in ps (positive: the tile's registers are clocked later). Every
# placement must lie inside it at both corners, after the top's tree and
# after routing. The first ECO places the tiles on the routed extraction
# with delay stages ahead of the top's register tree, and a stage, made of
# cells, moves the tiles about 1.7 times as much at SS as at FF, while the
# routed tiles' FF offsets before it ranged from two thirds of the SS
# offsets (top-22, top-24) to all of them (top-23). After the balance the
# tiles came at -12.2 to +1.3 ps at SS and +0.9 to +16.2 ps at FF on
# top-22's trial, -19.9 to -3.1 and +1.4 to +18.7 ps on top-23 and -6.7 to
# +7.8 and -0.2 to +10.6 ps on top-24, so the FF window spans all three
# with about 10 ps to spare at each end. The SS window stays centred, because the
# tile's sweep inputs set its setup (5.9 ps in tile15, its outputs 58.9 ps
# or more), and a tile earlier at SS would take that setup.
set offset_ss_min -15
set offset_ss_max 15
set offset_ff_min -10
set offset_ff_max 30

# TOP'S PART OF EACH PATH
set top_setup_part [expr {$mode eq "shift" ? 1000 : 650}] ;# flop, spine wire and setup at SS, from the top's mean
set top_launch_min 0                                        ;# clock-to-output and wire at FF, taken as none
set top_hold_need 15                                        ;# SDFH hold at FF, 14.3 ps at most for clock slews to 160 ps

# PORT BUDGETS
# The data ports are registered behind their pins, and every delay counts
# from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A top register launches at the top's mean, which at SS lies up to
# -offset_ss_min ahead of the tile's, and the top keeps its part of the
# period from there. The top captures at its mean, up to offset_ss_max
# ahead of the tile's, and needs its part before that.
set input_max [expr {$top_setup_part - $offset_ss_min}]
set output_max [expr {$top_setup_part + $offset_ss_max}]

# A top register launching at the top's mean, up to offset_ff_max ahead of
# the tile's at FF, reaches an input no earlier than top_launch_min after
# it. The top captures an output at its mean, up to -offset_ff_min after
# the tile's, and needs top_hold_need of hold beyond that.
set input_min [expr {$top_launch_min - $offset_ff_max}]
set output_min [expr {$offset_ff_min - $top_hold_need}]

# The chains run from one tile's scan_out through the top into the next
# tile's scan_in, and two placements can be clocked up to the window's
# width apart at FF, so each end takes half the width. The chain ends at the
# top's scan ports, whose budgets are 0 at its mean, follow the offset
# instead, and min() keeps whichever is tighter.
set scan_width [expr {$offset_ff_max - $offset_ff_min}]
set scan_in_min [expr {min(-$scan_width / 2.0, $top_launch_min - $offset_ff_max)}]
set scan_out_min [expr {min(-$scan_width / 2.0, $offset_ff_min)}]

# sweep in
set_input_delay {*}$outside -max $input_max [get_ports {tin_valid tin_first tin_last tin_start* tin_data*}]
set_input_delay {*}$outside -min $input_min [get_ports {tin_valid tin_first tin_last tin_start* tin_data*}]

# results out
set_output_delay {*}$outside -max $output_max [get_ports {tout_valid tout_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {tout_valid tout_data*}]

# configuration
set_input_delay {*}$outside -max $input_max [get_ports {cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $output_max [get_ports {cfg_rdata*}]
set_output_delay {*}$outside -min $output_min [get_ports {cfg_rdata*}]

# reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $input_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min $scan_in_min [get_ports {scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min $scan_out_min [get_ports {scan_out*}]

# The flow alone times the two test inputs over five cycles, the shift
# period, because they change only between shift and capture and both
# signoff modes hold them constant.
if {$mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}
