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

# The buffer SRAM has a typical view only, so it takes twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# MODE
# Case analysis fixes the test controls, which are static within each mode.
set test [expr {$mode eq "shift"}]
set_case_analysis $test [get_ports test_mode]
set_case_analysis $test [get_ports scan_en]

# Case analysis holds the collar select of both buffers in func and bist. The
# register has only an inverted output, so QN carries the complement.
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

# Every functional port is registered inside. Each budget is the top's worst
# copy in flat timing with at least 7 ps kept, and the top's repair holds its
# side to it.
set outside [at_mean_arrival clk]
set input_budget 560
set output_budget 280

# BROADCAST AND ROW LOAD
# The near tiles take the broadcast data through the crossbar's select tree, and
# the row load data after it.
set_input_delay {*}$outside -max 650 [get_ports bc_in_data*]
set_input_delay {*}$outside -max 600 [get_ports ld_in_data*]
set_input_delay {*}$outside -max $input_budget [get_ports {bc_in_first bc_in_last bc_in_valid bc_in_rd_* ld_in_addr* ld_in_buf ld_in_tile* ld_in_valid}]
# Every copy's data arrives at least 32 ps after the mean clock at FF (a far
# tile's, from the near tile's forwarding register), so 20 ps are given to hold
# and the data pins take no hold buffers.
set_input_delay {*}$outside -min 20 [get_ports {bc_in_data* ld_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_in_first bc_in_last bc_in_valid bc_in_rd_* ld_in_addr* ld_in_buf ld_in_tile* ld_in_valid}]
set_output_delay {*}$outside -max $output_budget [get_ports {bc_out_* ld_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {bc_out_* ld_out_*}]

# RESULTS
# Results and fail flags cross the middle channel to the top's registers.
set_output_delay {*}$outside -max 420 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# BIST
set bist_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 380 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# CONTROL
set_input_delay {*}$outside -max $input_budget [get_ports {rst tile_id* fwd_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst tile_id* fwd_en}]

# SCAN
# While shifting, the top's strings to the far tiles take most of half the
# tester period, so the pins take 55% on either side. In the other modes the
# ends still reach registers, and the top's strings to the south edge take 61%
# of the period at the inputs and 72% at the outputs.
set scan_in_share [expr {$mode eq "shift" ? 0.55 : 0.61}]
set scan_out_share [expr {$mode eq "shift" ? 0.55 : 0.72}]
set_input_delay {*}$outside -max [expr {$scan_in_share * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_out_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
