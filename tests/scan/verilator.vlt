`verilator_config

// The flop models' clock-to-output delay would make every flop a timed
// process. Verilator settles the clock tree ahead of the flops, so they run
// without it here.
timing_off -file "*scan_cells.v"

// netlists and cell models
lint_off -file "*.v"
