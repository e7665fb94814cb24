# OUTLINE
set core_utilization 0.60          ;# top cells and SRAMs over the core outside the partitions
set die_aspect 1.6                 ;# width over height
set core_margin 2.16
set channel 12.0                   ;# between partitions, and between SRAMs and partitions
set crossbar_width 36.0            ;# crossbar's own region, operand store to the west tiles
set crossbar_tiles {u_tile0 u_tile2}   ;# east side of the region

# MACROS
set sram_rows 6                    ;# SRAMs in each column of a facing pair
set sram_gap_y 11.5                ;# channel to the next SRAM down, rounded down to rows
set sram_pair_gap 4.0              ;# between the backs of two pairs, no rows
set macro_halo {2.0 2.0}

# PARTITIONS
# instance, orientation, place in the 2 x 2 block or the north-east corner
set partitions {
  u_tile0 R0 north_west
  u_tile1 R0 north_east
  u_tile2 MX south_west
  u_tile3 MX south_east
  u_norm  R0 corner
}

# PINS
set pin_layers {M4 M5}
set pin_sides {
  west       {me_*}
  east       {dma_*}
  south_west {apb_* irq pclk presetn rst_n}
  south_channel {clk}
  south      {test_mode scan_en scan_*}
}
set pin_mirror {}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# PLACEMENT
set place_density 0.65

# Boundary registers beside the partition pins that they serve, as the plan's port
# budgets assume (flow/fences.tcl): each tile's result register and BIST fail
# flags in the middle channel at its res_ pins, the gate data pipe spread along
# the south strip with its last stage at norm's gate_data pins, and norm's read
# data register at its cfg_rdata pins.
set res_q {^u_dma\.res_data_q\[(\d+)\]}
set res_v {^u_dma\.res_valid_q\[(\d+)\]}
set fail {^part_fail_q\[(\d+)\]}
set place_fences [list \
  res_tile0 [list [list $res_q 0 31] [list $res_v 0 0] [list $fail 0 1]]     u_tile0 south res_* 4.5 \
  res_tile1 [list [list $res_q 32 63] [list $res_v 1 1] [list $fail 2 3]]    u_tile1 south res_* 4.5 \
  res_tile2 [list [list $res_q 64 95] [list $res_v 2 2] [list $fail 4 5]]    u_tile2 north res_* 4.5 \
  res_tile3 [list [list $res_q 96 127] [list $res_v 3 3] [list $fail 6 7]]   u_tile3 north res_* 4.5 \
  gate_data_0 {{{^u_gate_data_pipe\.stage_q\[0\]\[(\d+)\]} 0 63}} u_tile2 south {0.3 0.9} 6 \
  gate_data_1 {{{^u_gate_data_pipe\.stage_q\[1\]\[(\d+)\]} 0 63}} u_norm south gate_data* 6 \
  norm_rdata {{{^norm_cfg_rdata_q\[(\d+)\]} 0 31}} u_norm west cfg_rdata* 5 \
]

# The operand store's BIST bus registers, one copy for each group of eight banks,
# in the logic channel that most of the group's SRAM pins face, level with the
# group's middle. Left to the placer, the copies drifted up to 60 um from their
# banks, and the write data missed bist setup by up to 24 ps at SS
# (runs/route_09_spare_cells.rst).
set bist_copy {^u_opstore\.bist_(?:we|cmp|clear|inv|checker)_q\[(\d+)\]}
set bist_addr {^u_opstore\.bist_addr_q\[(\d+)\]}
lappend place_fences \
  bist_group0 [list [list $bist_copy 0 0] [list $bist_addr 0 7]]    {u_opstore.g_half\[0\].g_plane\[0\].g_bank\[2\].u_mem.u_sram} west {0.3 0.7} 5 \
  bist_group1 [list [list $bist_copy 1 1] [list $bist_addr 8 15]]   {u_opstore.g_half\[0\].g_plane\[1\].g_bank\[7\].u_mem.u_sram} west {0.6 1.0} 5 \
  bist_group2 [list [list $bist_copy 2 2] [list $bist_addr 16 23]]  {u_opstore.g_half\[1\].g_plane\[0\].g_bank\[5\].u_mem.u_sram} east {0.3 0.7} 5 \
  bist_group3 [list [list $bist_copy 3 3] [list $bist_addr 24 31]]  {u_opstore.g_half\[1\].g_plane\[1\].g_bank\[2\].u_mem.u_sram} west {0.3 0.7} 5

# The operand store's collar outputs take no hold cells in func
# (flow/collar.tcl): they carry the BIST write data and address too, which would
# pay for them in bist setup, which func does not see.
set collar_macro_pins {fakeram_256x64 wd_in* fakeram_256x64 addr_in* fakeram_256x64 we_in fakeram_256x64 ce_in}

# Bist setup is repaired with this much more margin than func, at every repair
# from the tree on (flow/route_common.tcl).
set bist_setup_margin_extra 25

# CLOCK TREE
set sram_clock_buffer 1            ;# each SRAM on a buffer of its own from a leaf's parent net
set setup_margin 10

# PARTITION PORT BUDGETS
set partition_budget_margin 15     ;# ps kept inside each budget, for flat timing against the flow
# Inputs held to their lower ends at FF too, with the ps kept above them. Scan
# inputs come straight from the top's ports, whose earliest arrival the flow's
# two-corner session reads 9.4 ps later than flat timing, and the mean clock 5 ps
# earlier (route-top-9). Data inputs are left to the partitions' views, since
# holding them cost the tiles' broadcast paths their setup margin
# (runs/route_08_lower_ends.rst).
set partition_lower_end_margin {scan_in* 15}

# SCAN
set scan_max_length 350
set scan_groups {clk 0 39 pclk 40 40}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set test_ports {scan_en test_mode}

# SPARE CELLS
# Groups of 19 cells (flow/spares.tcl), about 1% of the cells: 44 spread over the
# free rows and 10 beside the APB registers, the sequencer and the DMA logic (um,
# from route-top-12's placement). Groups of one row stay out of the 12 um
# channels, which the boundary registers and repeaters need: groups of two rows
# there cost 85 to 170 ps at placement (runs/route_09_spare_cells.rst). The DMA
# groups sit at its east end by the pins: at its centre (485, 53) they cost 61 ps
# at placement, on the paths from dma_in_valid.
set spare_rows 1
set spare_groups 44
set spare_extra {
  apb_registers 172 158 4
  sequencer     168 181 3
  dma           515 40  3
}
