source $::env(FLOW_DIR)/route_common.tcl

load_routed_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set out $results/final
file mkdir $out

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $out/$level.odb
write_def $out/$level.def

# CHAIN REPORT
# A change stage that joins a register to a chain writes the chains anew.
set chains $results/scan_stitch/chains.rpt
if {[file exists [file dirname $::env(STAGE_INPUT)]/chains.rpt]} {
  set chains [file dirname $::env(STAGE_INPUT)]/chains.rpt
}
file copy -force $chains $out/chains.rpt

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$level.v

# TOP GRID RC
# The platform gives M8 and M9 no resistance. Where the top's grid is loaded they
# take the extraction rules' values, or the drop and timing reports stop.
set upper_grid 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        set upper_grid 1
      }
    }
  }
}
if {$upper_grid} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef
lassign [register_clock_arrival] latency_mean latency_min latency_max registers

# Mean earliest arrival at the same registers, which is the fast corner's with the
# early derate: a top that holds this partition's inputs to the lower ends of
# their budgets counts them from it.
set latency_sum 0.0
set latency_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set latency_sum [expr {$latency_sum + [get_property $pin arrival_min_rise]}]
  incr latency_count
}
set latency_mean_fast [expr {$latency_sum / $latency_count}]

# The same at the clock port's loads at both corners, whose arrival is the SDC's
# driving cell, which the top replaces with its own tree
set port_fast 0.0
set port_slow 0.0
set port_loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
if {[llength $port_loads]} {
  set port_fast [tcl::mathfunc::min {*}[lmap pin $port_loads { get_property $pin arrival_min_rise }]]
  set port_slow [tcl::mathfunc::max {*}[lmap pin $port_loads { get_property $pin arrival_max_rise }]]
}

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $out/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $out/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/skew.rpt
report_clock_latency -include_internal_latency > $out/latency.rpt

# BIST MODE
read_mode_sdc bist
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $out/setup_slow_bist.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold_fast_bist.rpt
set setup_bist [worst_slack -max -corner slow]
set hold_bist [worst_slack -min -corner fast]
read_mode_sdc func

set antennas [check_antennas -report_file $out/antenna.rpt]
set setup_slow [worst_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
write_stage_metrics final [list antenna_violations $antennas \
  setup_slow_ps [format %.1f $setup_slow] tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]] \
  hold_fast_ps [format %.1f $hold_fast] hold_slow_ps [format %.1f $hold_slow] \
  setup_bist_slow_ps [format %.1f $setup_bist] hold_bist_fast_ps [format %.1f $hold_bist] \
  clock_latency_mean_ps [format %.1f $latency_mean] clock_latency_min_ps [format %.1f $latency_min] \
  clock_latency_max_ps [format %.1f $latency_max] clock_latency_mean_fast_ps [format %.1f $latency_mean_fast] \
  clock_port_ps [format %.1f $port_slow] clock_port_fast_ps [format %.1f $port_fast]]
