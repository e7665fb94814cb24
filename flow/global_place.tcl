source $::env(FLOW_DIR)/common.tcl

load_stage spares
set_routing_setup

global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
