source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)

proc master_size {master} {
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# AREA FROM THE NETLIST
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
set gate_area 0.0
set sram_area 0.0
set block_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [master_size $master] w h
  if {[$master getName] in $::env(BLOCKS)} {
    set block_area [expr {$block_area + $w * $h}]
    dict set block_size [$master getName] [list $w $h]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $w * $h}]
    lappend srams $inst
    set sram_size [list $w $h]
  } else {
    set cell_area [expr {$cell_area + $w * $h}]
    if {[string match u_gate.* [$inst getName]]} {
      set gate_area [expr {$gate_area + $w * $h}]
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      lassign [master_size [$db findMaster $twin]] sw sh
      set scan_growth [expr {$scan_growth + $sw * $sh - $w * $h}]
    }
  }
}

# OUTLINE
# The first guess holds the partitions and the top's own cells and SRAMs at the
# target use. The die then grows, at its aspect, until the SRAM column pairs, the
# crossbar region, the 2 x 2 tiles and the norm column fit beside each other.
set site_w 0.054
set row_h 0.270
lassign [dict get $block_size tmu_tile] tile_w tile_h
lassign [dict get $block_size tmu_norm] norm_w norm_h
lassign $sram_size sram_w sram_h
set sram_pitch_y [expr {floor(($sram_h + $sram_gap_y) / $row_h + 1e-6) * $row_h}]
set sram_count [llength $srams]
set pairs [expr {int(ceil(double($sram_count) / (2 * $sram_rows)))}]
set pair_w [expr {2 * $sram_w + $channel}]
set store_w [expr {$pairs * $pair_w + ($pairs - 1) * $sram_pair_gap}]
set top_area [expr {($cell_area + $scan_growth + $sram_area) / $core_utilization}]
set die_h [expr {sqrt(($block_area + $top_area) / $die_aspect)}]
while 1 {
  set core_h [expr {floor(($die_h - 2 * $core_margin) / $row_h) * $row_h}]
  set die_h [expr {$core_h + 2 * $core_margin}]
  set die_w [expr {ceil($die_h * $die_aspect / $site_w) * $site_w}]
  set core_w [expr {$die_w - 2 * $core_margin}]
  set gate_w [expr {$gate_area / $core_utilization / $core_h}]
  set need_w [expr {$gate_w + $store_w + $crossbar_width + 2 * $channel + 2 * $tile_w + $norm_w}]
  set need_h [expr {max(2 * $tile_h + 3 * $channel, $sram_rows * $sram_pitch_y + $channel)}]
  if {$core_w >= $need_w && $core_h >= $need_h} {
    break
  }
  set die_h [expr {$die_h + 10 * $row_h}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Placed from the east edge inwards, so that every channel is exactly one channel wide
# and the slack in width goes to the gate unit's strip at the west edge.
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_w}]
set core_uy [expr {$core_margin + $core_h}]
# Channels are rounded down to whole sites and rows.
set channel_x [expr {floor($channel / $site_w) * $site_w}]
set channel_y [expr {floor($channel / $row_h) * $row_h}]
# The partitions' pins lie on their own M4 and M5 tracks (pitch 48 nm, offset 12 nm),
# so each origin is moved onto the top's tracks, always towards the neighbour it
# was spaced from, so that no channel grows. A mirrored tile's pins count from its
# top edge.
set pin_pitch 48
set pin_offset 12
proc on_pin_tracks {value residue direction} {
  global pin_pitch
  set dbu [expr {round($value * 1000)}]
  set shift [expr {(($dbu - $residue) % $pin_pitch + $pin_pitch) % $pin_pitch}]
  if {$shift != 0 && $direction eq "up"} {
    set dbu [expr {$dbu + $pin_pitch - $shift}]
  } else {
    set dbu [expr {$dbu - $shift}]
  }
  return [expr {$dbu / 1000.0}]
}
set mirrored_residue [expr {(2 * $pin_offset - round($tile_h * 1000)) % $pin_pitch}]
set norm_x [on_pin_tracks [expr {floor(($core_ux - $norm_w) / $site_w) * $site_w}] 0 down]
set norm_y [on_pin_tracks [expr {floor(($core_uy - $norm_h) / $row_h) * $row_h}] 0 down]
set east_x [on_pin_tracks [expr {$norm_x - $channel_x - $tile_w}] 0 up]
set west_x [on_pin_tracks [expr {$east_x - $channel_x - $tile_w}] 0 up]
set north_y [on_pin_tracks [expr {round(($core_ly + ($core_h + $channel_y) / 2) / $row_h) * $row_h}] 0 down]
set south_y [on_pin_tracks [expr {$north_y - $channel_y - $tile_h}] $mirrored_residue up]
foreach {name orientation place} $partitions {
  switch $place {
    north_west {set location [list $west_x $north_y]}
    north_east {set location [list $east_x $north_y]}
    south_west {set location [list $west_x $south_y]}
    south_east {set location [list $east_x $south_y]}
    corner     {set location [list $norm_x $norm_y]}
  }
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# OPERAND STORE
# Column pairs from the crossbar region westwards, each pair facing a shared logic
# channel (west column mirrored). SRAMs go down each column in macro order.
set macro_index {}
foreach inst $srams {
  regexp {g_half\\?\[(\d)\\?\]\.g_plane\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> half plane bank
  lappend macro_index [list [expr {16 * $half + 8 * $plane + $bank}] $inst]
}
# The SRAM is not a whole number of sites wide: each column is rounded towards its
# neighbour so that neither the crossbar region nor a channel grows.
set crossbar_x {}
foreach name $crossbar_tiles {
  lappend crossbar_x [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]]
}
set crossbar_ux [tcl::mathfunc::min {*}$crossbar_x]
set column_x {}
set edge [expr {$crossbar_ux - $crossbar_width}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set east [expr {ceil(($edge - $sram_w) / $site_w) * $site_w}]
  set west [expr {ceil(($east - $channel - $sram_w) / $site_w) * $site_w}]
  lappend column_x $east $west
  set edge [expr {$west - $sram_pair_gap}]
}
set store_ux [expr {[lindex $column_x 0] + $sram_w}]
set column 0
set row 0
foreach item [lsort -integer -index 0 $macro_index] {
  set inst [lindex $item 1]
  set orientation [expr {$column % 2 ? "MY" : "R0"}]
  set y [expr {floor(($core_uy - ($row + 1) * $sram_pitch_y + ($sram_pitch_y - $sram_h)) / $row_h) * $row_h}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr row
  if {$row == $sram_rows} {
    set row 0
    incr column
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
# DMA pins stay below the norm, by the DMA logic in the south-east, and APB pins
# below the operand store, by the registers and the BIST controller. The clock
# enters below the channel between the south tiles, about as far from all five
# partition clock pins.
foreach {side patterns} $pin_sides {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]]
  }
  switch $side {
    west  {set region left:*}
    east  {set region right:$core_ly-[expr {$norm_y - $channel}]}
    south {set region bottom:*}
    south_channel {set region bottom:[expr {$west_x + $tile_w}]-$east_x}
    south_west {set region bottom:$core_lx-$store_ux}
    north {set region top:*}
  }
  set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2.0

# Fences for boundary registers, kept by every later placement
source $::env(FLOW_DIR)/fences.tcl
apply_place_fences

save_stage floorplan
save_def floorplan

set report [open $results/floorplan/outline.rpt w]
puts $report [format "die_um %.3f %.3f" $die_w $die_h]
puts $report [format "core_um %.3f %.3f" $core_w $core_h]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report [format "partition_area_um2 %.1f" $block_area]
puts $report [format "crossbar_um %.3f" [expr {$crossbar_ux - $store_ux}]]
puts $report [format "gate_strip_um %.1f needed, %.1f given" $gate_w [expr {[lindex $column_x end] - $core_lx}]]
puts $report [format "utilization %.4f" [expr {($cell_area + $scan_growth + $sram_area) / ($core_w * $core_h - $block_area)}]]
close $report
