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
# The tile's timing views are written with clk undriven, because
# write_timing_model adds the clock driver's delay to every arc.
if {[info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The data ports are registered behind their pins. The maximum delays leave
# the top its flop and up to 240 um of buffered spine wire (about 190 ps at
# SS). The minimum delays of -40 ps cover the clock skew between the levels,
# so that hold at the boundary is repaired once, inside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_max [expr {$mode eq "shift" ? 1000 : 650}]
set budget_min -40

# sweep in
set_input_delay {*}$outside -max $budget_max [get_ports {tin_valid tin_first tin_last tin_start* tin_data*}]
set_input_delay {*}$outside -min $budget_min [get_ports {tin_valid tin_first tin_last tin_start* tin_data*}]

# results out
set_output_delay {*}$outside -max $budget_max [get_ports {tout_valid tout_data*}]
set_output_delay {*}$outside -min $budget_min [get_ports {tout_valid tout_data*}]

# configuration
set_input_delay {*}$outside -max $budget_max [get_ports {cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min $budget_min [get_ports {cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $budget_max [get_ports {cfg_rdata*}]
set_output_delay {*}$outside -min $budget_min [get_ports {cfg_rdata*}]

# reset
set_input_delay {*}$outside -max $budget_max [get_ports rst_n]
set_input_delay {*}$outside -min $budget_min [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $budget_max [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min $budget_min [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $budget_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min $budget_min [get_ports {scan_out*}]

# The flow alone times the two test inputs over five cycles, the shift
# period, because they change only between shift and capture and both
# signoff modes hold them constant.
if {$mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}
