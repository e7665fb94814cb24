source $::env(FLOW_DIR)/route_common.tcl

# A second round (eco2) takes the first one's database. Buffers that a round adds
# are routed longer than estimated, so the second repairs what that left.
if {![info exists eco_stage]} {
  set eco_stage eco
  set eco_from fill
}
load_routed_stage [stage_input $eco_from]
set_routing_setup
set block [ord::get_db_block]
set out $results/$eco_stage
file mkdir $out

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]

# A round with nothing to mend in either mode passes its database on unchanged.
read_mode_sdc bist
set setup_bist_before [worst_slack -max -corner slow]
set hold_bist_before [worst_slack -min -corner fast]
read_mode_sdc func
if {$eco_stage ne "eco" && min($setup_before, $hold_before, $setup_bist_before, $hold_bist_before) >= 0} {
  file mkdir $out
  file copy -force [stage_input $eco_from] $out/$level.odb
  file copy -force $results/$eco_from/$level.def $out/$level.def
  file copy -force $results/$eco_from/drc.rpt $out/drc.rpt
  write_stage_metrics $eco_stage [list changed_cells 0 rerouted_nets 0 \
    drc_violations [count_route_violations $out/drc.rpt] \
    setup_before_ps [format %.1f $setup_before] hold_before_ps [format %.1f $hold_before]]
  exit
}

# CELLS BEFORE THE EDIT
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The extra bist margin stands in for wiring that the estimates miss. On extracted
# wires it only widens the change and the reroute, so the rounds aim at the plain
# margin in both modes.
unset -nocomplain bist_setup_margin_extra

# Slew is repaired again on the extracted wires, which load long nets more than
# the estimates did.
set hold_margin 5
remove_fillers
global_route -start_incremental
repair_electrical
repair_modes 0 $hold_margin -skip_cell_moves

# Unchanged cells are locked while the new and resized ones are legalized, so
# that no other wire moves.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage $eco_stage
save_def $eco_stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set drc_count [count_route_violations $out/drc.rpt]
write_stage_metrics $eco_stage [list changed_cells [llength $changed] rerouted_nets [dict size $touched] drc_violations $drc_count \
  setup_before_ps [format %.1f $setup_before] hold_before_ps [format %.1f $hold_before]]
