source $::env(FLOW_DIR)/route_common.tcl

# RESOLVED CONSTRAINTS
# The level's SDC for one mode, drivers included, read on the routed database with
# its parasitics, as sign-off reads it. The parasitics come first, because the port
# budgets take their reference pin from the propagated clock arrival.
read_corner_views
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC)

# PORTS THAT MEET AN SRAM
# Ports whose paths start or end at an SRAM pin, without a register between. The
# clock ports are left out, because their fanout runs through every register.
if {[info exists ::env(HANDOFF_SRAM_PORTS)]} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(MACROS)} {
      lappend srams [$inst getName]
    }
  }
  set report [open $::env(HANDOFF_SRAM_PORTS) w]
  puts $report "srams [llength $srams]"
  foreach {side pins} [list input [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                            output [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set found {}
    foreach pin [get_pins -quiet $pins] {
      if {[get_name [get_cells -of_objects $pin]] in $srams} {
        lappend found [get_full_name $pin]
      }
    }
    puts $report "$side [llength $found] [lsort $found]"
  }
  close $report
}
