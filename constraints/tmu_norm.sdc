set mode [expr {[info exists ::env(TMU_MODE)] ? $::env(TMU_MODE) : "func"}]
source /opt/signoff/sdc.tcl

# CLOCK
# The tester runs the clock at 10 ns while shifting.
set period [expr {$mode eq "shift" ? 10000 : 851}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pair-buffer SRAM has a typical view only, so it takes twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# MODE
# Case analysis fixes the test controls, which are static within each mode.
set test [expr {$mode eq "shift"}]
set_case_analysis $test [get_ports test_mode]
set_case_analysis $test [get_ports scan_en]

# Case analysis holds the collar select of both pair buffers in func and bist.
# The register has only an inverted output, so QN carries the complement.
if {$mode ne "shift"} {
    set_case_analysis [expr {$mode eq "func"}] [get_pins bist_sel_q*/QN]
}

# DRIVERS AND LOADS
# Timing views are written with TMU_VIEW set, without port drivers, because a
# view would count the driver into every arc.
if {![info exists ::env(TMU_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every functional port is registered inside. Inputs may arrive 560 ps after
# the mean clock, as at the tiles. Outputs leave 440 ps outside, the top's worst
# (the gate request, 413 ps in flat timing) with 27 ps kept for its next layout.
set outside [at_mean_arrival clk]
set input_budget 560
set output_budget 440

# RAW PRODUCTS AND CREDITS
set raw_inputs [get_ports -filter "direction == input" raw_*]
set_input_delay {*}$outside -max $input_budget $raw_inputs
set_input_delay {*}$outside -min 0 $raw_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {raw_free gate_req}]
set_output_delay {*}$outside -min 0 [get_ports {raw_free gate_req}]

# GATE LOGITS
set_input_delay {*}$outside -max $input_budget [get_ports gate_valid*]
set_input_delay {*}$outside -min 0 [get_ports gate_valid*]
set_input_delay {*}$outside -max $input_budget [get_ports gate_data*]
set_input_delay {*}$outside -min 0 [get_ports gate_data*]

# RESULTS
set_output_delay {*}$outside -max $output_budget [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# CONFIGURATION
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$outside -max $input_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $output_budget [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# BIST
set bist_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $output_budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# CONTROL
set_input_delay {*}$outside -max $input_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# SCAN
# The chain ends take half the tester period while shifting. In the other
# modes they still connect to registers, and take 40% of the period,
# which leaves the top room for its wire to the pins.
set scan_budget [expr {($mode eq "shift" ? 0.5 : 0.4) * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
