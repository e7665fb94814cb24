source $::env(FLOW_DIR)/common.tcl

# TIMING CORNERS
# From the tree on, setup is read at the slow corner and hold at the fast one, so
# both are loaded in one session. The SRAM's typical view serves both, derated in the SDC.
proc read_corner_views {} {
  global platform lib_dir
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD_ROOT)/$block/views/$block.lef
  }

  foreach corner {slow fast} tag {SS FF} {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner $::env(BUILD_ROOT)/$block/views/${block}_$corner.lib
    }
  }

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
}

# The SDC places the port budgets at the mean register clock arrival once it
# sees ::clock_tree_built, so the flag is set before every read after the tree.
proc load_routed_stage {db} {
  global platform
  read_corner_views
  read_db $db
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# COLLARS
if {[info exists collar_macro_pins]} {
  source $::env(FLOW_DIR)/collar.tcl
}

# PARTITION PORT BUDGETS
if {[llength $::env(BLOCKS)]} {
  source $::env(FLOW_DIR)/partition_budgets.tcl
}

# MODES
# Func holds the collar selects and the test controls by case analysis, so nets
# behind them are neither timed nor checked for slew there. Electrical repair runs
# with no case analysis at all, and timing repair runs in func and then bist.
proc read_mode_sdc {mode} {
  set ::env(TMU_MODE) $mode
  read_sdc $::env(SDC_FILE)
}

# A later read_sdc does not lift case analysis that an earlier one set, so the
# collar selects, which the SDC holds in func and bist, are lifted by name.
set mode_select_pins {bist_sel_q*/QN}

proc repair_electrical {} {
  global test_ports mode_select_pins
  read_mode_sdc shift
  unset_case_analysis [get_ports $test_ports]
  unset_case_analysis [get_pins $mode_select_pins]
  repair_design
  read_mode_sdc func
}

# Setup goes first in both modes, because its buffer removal can undo the other
# mode's hold cells.
proc repair_modes {setup_margin hold_margin args} {
  foreach mode {func bist} {
    read_mode_sdc $mode
    if {[llength $::env(BLOCKS)]} {
      apply_partition_budgets $mode
    }
    set margin $setup_margin
    if {$mode eq "bist" && [info exists ::bist_setup_margin_extra]} {
      set margin [expr {$margin + $::bist_setup_margin_extra}]
    }
    repair_timing -setup -setup_margin $margin {*}$args
  }
  foreach mode {func bist} {
    read_mode_sdc $mode
    if {[llength $::env(BLOCKS)] && [info exists ::partition_lower_end_margin]} {
      apply_partition_lower_ends $mode
    }
    set kept {}
    if {[info exists ::collar_macro_pins]} {
      set kept [keep_collar_outputs $mode]
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach net $kept {
      $net setDoNotTouch 0
    }
  }
  read_mode_sdc func
}

proc count_route_violations {report_file} {
  set report [open $report_file]
  set count [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
  close $report
  return $count
}

proc stage_input {stage} {
  global level results
  return $results/$stage/$level.odb
}

# CLOCK ARRIVAL AT THE REGISTERS
# Latest rising arrival over the loaded corners, which is the slow one, at the
# flops of one clock; returns mean, least, most and count.
proc register_clock_arrival {{clock clk}} {
  set sum 0.0
  set count 0
  set least 1e9
  set most -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins"
  }
  return [list [expr {$sum / $count}] $least $most $count]
}

# STAGE FIGURES
proc write_stage_metrics {stage {extra {}}} {
  global level results
  set out $results/$stage
  file mkdir $out
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  report_clock_skew > $out/skew.rpt

  set block [ord::get_db_block]
  set cell_area 0.0
  set cells 0
  set spare_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[is_spare $inst]} {
      incr spare_cells
    } else {
      incr cells
    }
  }

  set metrics [open $out/metrics.txt w]
  puts $metrics [format "worst_slack_ps %.1f" [worst_slack -max]]
  puts $metrics [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $metrics [format "hold_slack_ps %.1f" [worst_slack -min]]
  puts $metrics [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  puts $metrics "cells $cells"
  puts $metrics "spare_cells $spare_cells"
  foreach {key value} $extra {
    puts $metrics "$key $value"
  }
  close $metrics
}
