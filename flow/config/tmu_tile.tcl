# OUTLINE
set core_utilization 0.63
set core_aspect 1.17               ;# height over width, from the die's 1.6:1
set core_margin 1.08

# MACROS
set macro_arrangement pair
set macro_edge north               ;# the outer edge of the die for every copy
set macro_channel 12.0             ;# shared logic channel between the facing pair
set macro_halo {2.0 2.0}           ;# rows cut back around each SRAM, x and y

# PINS
set pin_layers {M4 M5}             ;# horizontal edges, vertical edges
set pin_sides {
  west  {bc_in_* ld_in_*}
  east  {bc_out_* ld_out_*}
  south {res_* bist_* scan_* clk rst tile_id* fwd_en test_mode scan_en}
}
set pin_mirror {west east}         ;# east pins at the heights of their west twins

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# PLACEMENT
set place_density 0.70
set setup_margin 10           ;# ps kept in hand for the tree and the routes

# CLOCK TREE
# Both buffer SRAMs hang on their own buffers. On the nearest register leaf they
# added 50 fF to 18 operand registers and slowed its routed slew to 89 ps at TT.
set sram_clock_buffer 1

# SCAN
set scan_max_length 350
set scan_groups {clk 0 27}         ;# clock, first and last chain
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set test_ports {scan_en test_mode}

# SPARE CELLS
# Groups of 19 cells (flow/spares.tcl), about 1% of the cells, spread over the free rows
set spare_rows 2
set spare_groups 29
set spare_extra {}
