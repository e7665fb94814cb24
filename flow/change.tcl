# Metal-only change stage of release 1.2 (flow/change.mk): it runs at commit
# 5da1a44, and the current flow does not call it.
source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/changes/$level.tcl

load_routed_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set out $results/change
file mkdir $out

# BASE
# The change goes onto the released layout, so the rebuilt base must match its DEF
# to the byte before anything is touched.
write_def $out/base.def
set base_md5 [lindex [exec md5sum $out/base.def] 0]
if {$base_md5 ne $change_base_def_md5} {
  error "change: the base DEF ($base_md5) is not release $change_base_release ($change_base_def_md5)"
}
puts "change: base DEF is release $change_base_release ($base_md5)"

# PATCH NETLIST
# Ports are nets of the base, wires are new nets. An instance that the base holds
# has the listed pins moved; any other instance is a function for a spare cell of
# its master.
proc find_inst {block name} {
  set name [string trimleft $name \\]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

set patch_file [open $::env(FLOW_DIR)/changes/$change_patch]
set text [read $patch_file]
close $patch_file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
if {![regexp {module\s+\w+\s*\((.*?)\);(.*)endmodule} $text -> port_text body]} {
  error "change: $change_patch holds no module"
}
set base_nets [regexp -all -inline {[^\s,]+} [regsub -all {\minput\M} $port_text {}]]
set new_nets {}
foreach {- name} [regexp -all -inline {\mwire\s+([^\s;]+)\s*;} $body] {
  lappend new_nets $name
}
regsub -all {\mwire\s+[^\s;]+\s*;} $body {} body
# A register of the patch names the RTL register that it implements in an attribute.
set registers {}
foreach {- register name} [regexp -all -inline {\(\*\s*register\s*=\s*"([^"]+)"\s*\*\)\s*\w+\s+(\S+)} $body] {
  dict set registers $name $register
}
regsub -all {\(\*.*?\*\)} $body {} body
set patch_cells {}
foreach {- master name pin_text} [regexp -all -inline {(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\)\s*;} $body] {
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pin_text] {
    if {$net ni $base_nets && $net ni $new_nets} {
      error "change: $name.$pin names $net, which is neither a port nor a wire of the patch"
    }
    dict set pins $pin $net
  }
  lappend patch_cells [list $master $name $pins]
}

foreach name $base_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "change: the base has no net $name"
  }
}
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "change: the base already has a net $name"
  }
  odb::dbNet_create $block $name
}

# FREE SPARE CELLS
# Every input on its group's tie nets and every output open
set free {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set unused 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_(lo|hi)$} [$net getName]])} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $master $inst
  }
}

# MAPPING
# Each function takes the free spare of its master nearest to what it connects to:
# the drivers of its base inputs, the base pins that move onto its nets, and the
# functions already mapped. Spare cells neither move nor change master.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set moves {}
set mapped {}
set points_on {}
foreach cell $patch_cells {
  lassign $cell master name pins
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne $master} {
    error "change: $name is a [[$inst getMaster] getName] in the base, not a $master"
  }
  dict for {pin net} $pins {
    lappend moves [list $inst $pin $net]
    dict lappend points_on $net [inst_center $inst]
  }
}

set all_points {}
foreach name $base_nets {
  set point [net_driver_point [$block findNet $name]]
  if {[llength $point]} {
    lappend all_points $point
  }
}

set dbu [$block getDefUnits]
set report [open $out/change.rpt w]
puts $report [format "%-20s %-22s %-14s %9s %9s %9s  %s" function master spare x_um y_um from_um register]
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[find_inst $block $name] ne "NULL"} continue
  set points {}
  dict for {pin net} $pins {
    if {$net in $base_nets} {
      set point [net_driver_point [$block findNet $net]]
      if {[llength $point]} {
        lappend points $point
      }
    }
    if {[dict exists $points_on $net]} {
      lappend points {*}[dict get $points_on $net]
    }
  }
  if {![llength $points]} {
    set points $all_points
  }
  set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]

  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "change: no free spare $master for $name"
  }
  set best {}
  set best_distance {}
  foreach spare [dict get $free $master] {
    lassign [inst_center $spare] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set mapped $name $best
  dict for {pin net} $pins {
    lappend moves [list $best $pin $net]
    dict lappend points_on $net [inst_center $best]
  }
  lassign [inst_center $best] x y
  puts $report [format "%-20s %-22s %-14s %9.3f %9.3f %9.1f  %s" $name $master [$best getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$best_distance / $dbu}] \
    [expr {[dict exists $registers $name] ? [dict get $registers $name] : "-"}]]
}
close $report

# RECONNECTION
# odb refuses to rewire a dont_touch cell or net, so the mark is lifted for the
# move and put back after it.
set_routing_setup
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move inst pin net_name
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# REROUTE
# Only the nets whose pins changed lose their wires.
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set window_x0 [expr {min($window_x0, [$box xMin])}]
    set window_y0 [expr {min($window_y0, [$box yMin])}]
    set window_x1 [expr {max($window_x1, [$box xMax])}]
    set window_y1 [expr {max($window_y1, [$box yMax])}]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "change: [dict size $mapped] spare cells used, [llength $moves] pins moved, [dict size $touched] nets touched"

# HOLD
# Left alone, the router's repair moves other nets' wires to make room. Every
# other routed net within reach of the change is made special for the route,
# with its shapes as special wires that the router must keep clear of, and gets
# its own wire back afterwards.
set margin [expr {5 * $dbu}]
set held {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set box [$wire getBBox]
  if {[$box xMax] < $window_x0 - $margin || [$box xMin] > $window_x1 + $margin ||
      [$box yMax] < $window_y0 - $margin || [$box yMin] > $window_y1 + $margin} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "change: [llength $held] other nets held"

global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
check_placement -verbose

# SCAN CHAIN REPORT
# A register that joins a chain lengthens it by one. The chain is found by walking
# scan inputs back to its port.
set chains_in [open $results/scan_stitch/chains.rpt]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
foreach name $change_chain_registers {
  set inst [dict get $mapped $name]
  set port {}
  set steps 0
  while {$port eq "" && [incr steps] < 100000} {
    set input {}
    foreach pin {SI D A} {
      if {$input eq "" && [$inst findITerm $pin] ne "NULL"} {
        set input $pin
      }
    }
    set net [[$inst findITerm $input] getNet]
    set inst {}
    foreach bterm [$net getBTerms] {
      regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$port eq "" && $inst eq ""} {
      error "change: the scan input of $name leads to no port"
    }
  }
  set found 0
  set chain_lines [lmap line $chain_lines {
    if {[lindex $line 1] eq $port} {
      set found 1
      set line [regsub {^(\S+\s+\S+\s+)(\d+)} $line "\\1[expr {[lindex $line 2] + 1}]"]
    }
    set line
  }]
  if {!$found} {
    error "change: chain $port of $name is not in the chain report"
  }
  puts "change: $name joins chain $port"
}
set chains_out [open $out/chains.rpt w]
puts $chains_out [join $chain_lines \n]
close $chains_out

save_stage change
save_def change
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_stage_metrics change [list spare_cells_used [dict size $mapped] pins_moved [llength $moves] \
  nets_touched [dict size $touched] drc_violations [count_route_violations $out/drc.rpt]]
