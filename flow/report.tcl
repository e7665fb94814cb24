source $::env(FLOW_DIR)/common.tcl

load_stage detail_place
set_routing_setup
estimate_parasitics -placement

set out $results/report
file mkdir $out

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set spare_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_spare $inst]} {
    set cell_area [expr {$cell_area + $area}]
    incr spare_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# CONGESTION
tee -quiet -file $out/global_route.log [list global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose]
set overflow 0
set log [open $out/global_route.log]
foreach line [split [read $log] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $log

set metrics [open $out/metrics.txt w]
puts $metrics [format "wns_ps %.1f" [expr {min(0, $wns)}]]
puts $metrics [format "worst_slack_ps %.1f" $wns]
puts $metrics [format "tns_ps %.1f" $tns]
puts $metrics [format "hold_wns_ps %.1f" $hold_wns]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $metrics "cells $cells"
puts $metrics "spare_cells $spare_cells"
puts $metrics "overflow $overflow"
close $metrics
