# OUTLINE
set core_utilization 0.64
set core_aspect 3.0                ;# height over width, the column east of the tiles
set core_margin 1.08

# MACROS
set macro_arrangement column       ;# stacked on the north-east corner, pins facing west
set macro_edge north
set macro_halo {2.0 2.0}

# PINS
set pin_layers {M4 M5}
set pin_sides {
  south {raw_* gate_* out_* bist_* scan_* clk rst test_mode scan_en}
  west  {cfg_*}
}
set pin_mirror {}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# PLACEMENT
set place_density 0.70
set setup_margin 10

# CLOCK TREE
# Each SRAM on a clock buffer of its own. Hung on a register leaf, each SRAM's
# 25 fF gave that leaf 50.8 ps of slew at TT against 60 (release 1.0).
set sram_clock_buffer 1

# SCAN
set scan_max_length 350
set scan_groups {clk 0 39}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set test_ports {scan_en test_mode}

# SPARE CELLS
# Groups of 19 cells (flow/spares.tcl), about 1% of the cells, spread over the free rows
set spare_rows 2
set spare_groups 41
set spare_extra {}
