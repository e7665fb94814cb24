source $::env(FLOW_DIR)/common.tcl

load_stage scan_stitch
set_routing_setup
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The SDC holds the test controls by case analysis, which keeps their nets out of
# repair: the analysis is lifted for it so that scan_en and test_mode get buffer trees.
unset_case_analysis [get_ports $test_ports]
repair_design
read_sdc $::env(SDC_FILE)
detailed_placement

# SETUP REPAIR
# Clocks are still ideal here, so hold is left to the stage after the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# A level that repairs bist setup with more margin (bist_setup_margin_extra) has
# bist paths that placement alone leaves long, so they are repaired here too,
# while cells may still move.
if {[info exists bist_setup_margin_extra]} {
  set ::env(TMU_MODE) bist
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  repair_timing -setup -setup_margin [expr {$setup_margin + $bist_setup_margin_extra}]
  set ::env(TMU_MODE) func
  read_sdc $::env(SDC_FILE)
  detailed_placement
}
optimize_mirroring
check_placement -verbose

save_stage detail_place
save_def detail_place
