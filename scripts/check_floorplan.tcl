# openroad -exit scripts/check_floorplan.tcl, with the flow's variables in the environment
# (DESIGN_NAME, PLATFORM_DIR, RESULTS_DIR, BUILD_ROOT, ASAP7_USE_VT, MACROS, BLOCKS) and
# CHECK_CONFIG naming the settings file to hold to the plan.

set level $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source $::env(CHECK_CONFIG)

# PLAN TARGETS
set plan_utilization [dict create tmu_tile 0.63 tmu_norm 0.64]
set plan_die_aspect 1.6
set plan_channel 12.0
set plan_crossbar 36.0
set plan_crossbar_tiles [dict create palisade_tmu {u_tile0 u_tile2}]   ;# east side of the crossbar region
set plan_chain 350
set partition_layers {M6 M6}         ;# top signal layer, supply pin layer
set top_layers {M7 M9}
set plan_pin_sides [dict create \
  tmu_tile {west {bc_in_* ld_in_*} east {bc_out_* ld_out_*}
            south {res_* bist_* scan_* clk rst tile_id* fwd_en test_mode scan_en}} \
  tmu_norm {south {raw_* out_* bist_* scan_*} west_or_south {gate_* cfg_*}} \
  palisade_tmu {west {me_*} east {dma_*} south_west {apb_* irq pclk presetn} south {scan_*}}]

set failures 0
proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BUILD_ROOT)/$block/views/$block.lef
}
read_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/detail_place/$level.def"}]
set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}

# SETTINGS
if {[dict exists $plan_utilization $level]} {
  set target [dict get $plan_utilization $level]
  verdict [expr {abs($core_utilization - $target) < 0.005}] settings/utilization \
    "core_utilization $core_utilization, plan $target"
  set outline [open $results/floorplan/outline.rpt]
  regexp {utilization ([\d.]+)} [read $outline] -> start
  close $outline
  verdict [expr {abs($start - $target) < 0.01}] floorplan/utilization \
    [format "%.1f%% at the floorplan, scan flops counted, plan %.0f%%" [expr {100 * $start}] [expr {100 * $target}]]
  lassign $partition_layers want_layer want_supply
} else {
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - $plan_die_aspect) < 0.01}] floorplan/die_aspect \
    [format "%.3f (%.1f x %.1f um), plan %.1f" $aspect [um [$die dx]] [um [$die dy]] $plan_die_aspect]
  lassign $top_layers want_layer want_supply
  verdict [expr {$channel <= $plan_channel && abs($crossbar_width - $plan_crossbar) < 0.01}] settings/channels \
    "channel $channel, crossbar_width $crossbar_width; plan $plan_channel at most, crossbar $plan_crossbar"
}
verdict [expr {$max_routing_layer eq $want_layer && $supply_pin_layer eq $want_supply}] settings/layers \
  "signals $min_routing_layer-$max_routing_layer, supply pins $supply_pin_layer; plan up to $want_layer, supply $want_supply"
verdict [expr {$scan_max_length <= $plan_chain}] settings/chain_limit "$scan_max_length, plan $plan_chain at most"
verdict [expr {[lindex $macro_halo 0] > 0 && [lindex $macro_halo 1] > 0}] settings/halo "macro_halo $macro_halo"

# PIN SIDES
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edges [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set gap 1e12
  foreach {side distance} $edges {
    if {$distance < $gap} {
      set best $side
      set gap $distance
    }
  }
  return $best
}
set misplaced {}
set layers {}
foreach {side patterns} [dict get $plan_pin_sides $level] {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found [pin_side $bterm]
        set west_half [expr {[[[lindex [$bterm getBPins] 0] getBBox] xMax] < [$die xCenter]}]
        if {$found eq "south" && $west_half} {
          set found south_west
        }
        set allowed [split [string map {_or_ " "} $side]]
        if {"south" in $allowed} {
          lappend allowed south_west
        }
        if {$found ni $allowed} {
          lappend misplaced "$name:$found"
        }
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pins/sides \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Pins within the routing layers, supply pins on their layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
set supply_bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          lappend supply_bad "[$bterm getName]:[$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] pins/layers "[llength $high] signal pins above $max_routing_layer [lrange $high 0 3]"
verdict [expr {[llength $supply_bad] == 0}] pins/supply "[llength $supply_bad] supply pin shapes off $supply_pin_layer [lrange $supply_bad 0 3]"

# East pins level with their west twins
if {$level eq "tmu_tile"} {
  set off {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match *_in_* $name] || ![regexp {^(bc|ld)_in_} $name]} {
      continue
    }
    set twin [$block findBTerm [string map {_in_ _out_} $name]]
    set y_in [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
    set y_out [[[lindex [$twin getBPins] 0] getBBox] yCenter]
    if {$y_in != $y_out} {
      lappend off $name
    }
  }
  verdict [expr {[llength $off] == 0}] pins/mirrored "[llength $off] east pins not level with their west twin [lrange $off 0 3]"
}

# MACROS AND PARTITIONS
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
set bad_orient {}
set bad_facing {}
foreach inst $hard {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(MACROS)} {
    continue
  }
  # An SRAM keeps its M4 pins horizontal, and its pin edge faces logic or a mirrored SRAM.
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "[$inst getName]:$orient"
    continue
  }
  set box [$inst getBBox]
  set pins_west [expr {$orient in {R0 MX}}]
  set edge_x [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set core [$block getCoreArea]
  set room [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {[um $room] < 1.0} {
    lappend bad_facing "[$inst getName]:edge"
  }
  foreach other $hard {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$pins_west ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
    if {$gap >= 0 && [um $gap] <= $plan_channel} {
      set other_orient [$other getOrient]
      set other_west [expr {$other_orient in {R0 MX}}]
      if {[[$other getMaster] getName] ni $::env(MACROS) || $other_west == $pins_west} {
        lappend bad_facing "[$inst getName]:[$other getName]"
      }
    }
  }
}
verdict [expr {[llength $bad_orient] == 0}] macros/orientation "[llength $bad_orient] turned [lrange $bad_orient 0 3]"
verdict [expr {[llength $bad_facing] == 0}] macros/pin_edges "[llength $bad_facing] pin edges face the edge or a back [lrange $bad_facing 0 3]"

# Channels: the nearest macro or partition on each side is within one channel, or none.
# The gap between an SRAM and a partition on the crossbar's east side is the crossbar
# region instead, which must be the plan's width to within one site.
set crossbar_tiles {}
if {[dict exists $plan_crossbar_tiles $level]} {
  set crossbar_tiles [dict get $plan_crossbar_tiles $level]
}
proc is_sram {inst} {
  expr {[[$inst getMaster] getName] in $::env(MACROS)}
}
set wide {}
set crossbar {}
foreach inst $hard {
  set box [$inst getBBox]
  foreach direction {west east south north} {
    set nearest 1e12
    set neighbour ""
    foreach other $hard {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {$direction in {west east}} {
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
          continue
        }
        set gap [expr {$direction eq "west" ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
      } else {
        if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} {
          continue
        }
        set gap [expr {$direction eq "south" ? [$box yMin] - [$obox yMax] : [$obox yMin] - [$box yMax]}]
      }
      if {$gap >= 0 && $gap < $nearest} {
        set nearest $gap
        set neighbour $other
      }
    }
    if {$nearest == 1e12} {
      continue
    }
    set width [um $nearest]
    set tile_west [expr {$direction eq "west" && [$inst getName] in $crossbar_tiles && [is_sram $neighbour]}]
    set sram_east [expr {$direction eq "east" && [is_sram $inst] && [$neighbour getName] in $crossbar_tiles}]
    if {$tile_west} {
      dict set crossbar [$inst getName] $width
    } elseif {$sram_east} {
      continue
    } elseif {$width > $plan_channel + 0.01} {
      lappend wide [format "%s:%s:%.1f" [$inst getName] $direction $width]
    }
  }
}
verdict [expr {[llength $wide] == 0}] macros/channels "[llength $wide] channels over $plan_channel um [lrange $wide 0 3]"
if {[llength $crossbar_tiles]} {
  set off {}
  foreach name $crossbar_tiles {
    if {![dict exists $crossbar $name]} {
      lappend off "$name:none"
      continue
    }
    set width [dict get $crossbar $name]
    if {$width > $plan_crossbar + 0.01 || $width < $plan_crossbar - 0.055} {
      lappend off [format "%s:%.3f" $name $width]
    }
  }
  set widths [lmap {name width} $crossbar {format "%s %.3f" $name $width}]
  verdict [expr {[llength $off] == 0}] macros/crossbar \
    "region west of [join $crossbar_tiles /] [join $widths {, }] um, plan $plan_crossbar [lrange $off 0 3]"
}

# Keep-outs: no cell within the halo of an SRAM
set halo_x [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([lindex $macro_halo 1] * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $hard {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_x && [$box xMin] < [$mbox xMax] + $halo_x &&
        [$box yMax] > [$mbox yMin] - $halo_y && [$box yMin] < [$mbox yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] macros/keepouts "$intruders cells inside a macro's halo"

# SCAN CHAINS
proc clock_source {inst} {
  # Walks from a clock pin back through buffers, inverters and clock gates to a port.
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}


# From a chain net, through any buffers that repair put on it, to the next SI or the scan output.
# A chain end far from its port takes a long string of repeaters (20 at the top).
proc chain_step {net out_name} {
  global on_chain
  set next ""
  set reached_out 0
  set blocks {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} {
          set reached_out 1
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $on_chain [$cell getName]]} {
          set next $cell
        } elseif {[[$cell getMaster] isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
          lappend blocks [$cell getName]
        } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          lappend further [[$cell findITerm Y] getNet]
        }
      }
    }
    if {$next ne "" || $reached_out} {
      break
    }
    set nets $further
  }
  list $next $reached_out $blocks
}

set on_chain {}
set chains 0
set long {}
set mixed {}
set meta_tails {}
set broken {}
set crossing {}
foreach {clock first last} $scan_groups {
  for {set bit $first} {$bit <= $last} {incr bit} {
    set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
    set length 0
    set clocks {}
    set tail ""
    while 1 {
      if {$net eq "NULL"} {
        lappend broken $bit
        break
      }
      lassign [chain_step $net "$scan_out_port\[$bit\]"] next reached_out blocks
      foreach cell $blocks {
        lappend crossing "$bit:$cell"
      }
      if {$next eq "" && $reached_out} {
        break
      }
      if {$next eq ""} {
        lappend broken $bit
        break
      }
      dict set on_chain [$next getName] 1
      incr length
      dict set clocks [clock_source $next] 1
      set tail [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    incr chains
    if {$length > $plan_chain} {
      lappend long "$bit:$length"
    }
    if {[llength [dict keys $clocks]] > 1} {
      lappend mixed "$bit:[join [dict keys $clocks] /]"
    }
    if {[regexp {(^|\.)meta(\$|_reg|$)} $tail]} {
      lappend meta_tails "$bit:$tail"
    }
  }
}
# Flops with an asynchronous clear stay plain; every other flop must be a scan flop on a chain.
# Spare cells are counted apart, and must stay unused: outputs open, inputs on their
# own group's tie nets, and fixed. The DEF that is read here does not carry the
# dont_touch flag.
set missed 0
set plain {}
set spares 0
set used_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    regexp {^(spare_\d+)_} [$inst getName] -> group
    set ok [expr {[$inst getPlacementStatus] eq "FIRM"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] && ![string match TIE* $master] && $net ne "NULL"} {
        set ok 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_lo ${group}_hi])} {
        set ok 0
      }
    }
    if {!$ok} {
      lappend used_spares [$inst getName]
    }
    continue
  }
  if {[string match SDF* $master] && ![dict exists $on_chain [$inst getName]]} {
    incr missed
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASR* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $broken] == 0}] scan/connected "$chains chains traced from $scan_in_port to $scan_out_port, [llength $broken] broken [lrange $broken 0 3]"
verdict [expr {[llength $long] == 0}] scan/length "[dict size $on_chain] flops; [llength $long] chains over $plan_chain [lrange $long 0 3]"
verdict [expr {$missed == 0 && [llength $plain] == 0}] scan/coverage \
  "$missed scan flops on no chain, [llength $plain] plain flops or latches [lrange $plain 0 3]"
verdict [expr {[llength $used_spares] == 0}] spares/unused "$spares spare cells, [llength $used_spares] used or not fixed [lrange $used_spares 0 3]"
verdict [expr {[llength $mixed] == 0}] scan/clocks "[llength $mixed] chains mix clocks [lrange $mixed 0 3]"
verdict [expr {[llength $crossing] == 0}] scan/partitions "[llength $crossing] chains run into a partition [lrange $crossing 0 3]"
verdict [expr {[llength $meta_tails] == 0}] scan/tails "[llength $meta_tails] chains end on a synchronizer's first stage"

puts "check_floorplan $level: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures > 0}]
