source $::env(FLOW_DIR)/common.tcl

load_stage global_place

set block [ord::get_db_block]

proc hilbert_index {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Cells left driving nothing once a scan output is taken over: tie cells and their buffers
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
# A chain holds flops of one clock. Flops of clocks that the groups leave out join the first group.
set groups {}
foreach {clock first last} $scan_groups {
  dict set groups $clock {}
}
set first_clock [lindex $scan_groups 0]
set clock_of {}
foreach {clock first last} $scan_groups {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set skip [is_spare $inst]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set clock $first_clock
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
  }
  dict lappend groups $clock $inst
}

# ORDER BY LOCATION
# Flops are ordered along a Hilbert curve over the core and cut into equal runs, one a chain.
set core [$block getCoreArea]
set order 10
set span [expr {max([$core dx], [$core dy])}]
file mkdir $results/scan_stitch
set report [open $results/scan_stitch/chains.rpt w]
puts $report [format "%-6s %-6s %6s  %-40s %s" clock port length first last]
foreach {clock first last} $scan_groups {
  set flops [dict get $groups $clock]
  set count [expr {$last - $first + 1}]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  # Chains over the limit are still stitched, so that timing can be read, and the
  # floorplan check fails on them.
  if {$length > $scan_max_length} {
    puts "scan: $clock has [llength $flops] flops, $length a chain over $count chains, above $scan_max_length"
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set gx [expr {int(double($x - [$core xMin]) / $span * ((1 << $order) - 1))}]
    set gy [expr {int(double($y - [$core yMin]) / $span * ((1 << $order) - 1))}]
    lappend keyed [list [hilbert_index $order $gx $gy] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  # Runs, each as evenly sized as the count allows
  set runs {}
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set lo [expr {$i * $total / $count}]
    set hi [expr {($i + 1) * $total / $count - 1}]
    set run [lrange $ordered $lo $hi]
    set sum_x 0
    foreach inst $run {
      incr sum_x [lindex [$inst getLocation] 0]
    }
    lappend runs [list [expr {[llength $run] ? $sum_x / [llength $run] : 0}] $run]
  }

  # Runs go to ports in order of x, west to east
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set pin [$block findBTerm "$scan_in_port\[$bit\]"]
    lassign [$pin getFirstPinLocation] ok px py
    lappend ports [list $px $bit]
  }
  set ports [lsort -integer -index 0 $ports]
  set runs [lsort -integer -index 0 $runs]

  foreach port $ports run $runs {
    lassign $port px bit
    set chain [lindex $run 1]
    if {[llength $chain] == 0} {
      continue
    }
    # The run is closed into a ring and cut where its head lies nearest the scan
    # input and its tail nearest the scan output. Neighbours on the curve lie
    # close together, so both ends stay near the pins, and the ring's closing link
    # costs one wire across the run.
    lassign [[$block findBTerm "$scan_in_port\[$bit\]"] getFirstPinLocation] ok in_x in_y
    lassign [[$block findBTerm "$scan_out_port\[$bit\]"] getFirstPinLocation] ok out_x out_y
    set size [llength $chain]
    set best_cost -1
    foreach direction {forward reverse} {
      set ring [expr {$direction eq "forward" ? $chain : [lreverse $chain]}]
      for {set k 0} {$k < $size} {incr k} {
        lassign [[lindex $ring $k] getLocation] hx hy
        lassign [[lindex $ring [expr {($k + $size - 1) % $size}]] getLocation] tx ty
        set cost [expr {abs($hx - $in_x) + abs($hy - $in_y) + abs($tx - $out_x) + abs($ty - $out_y)}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best [concat [lrange $ring $k end] [lrange $ring 0 [expr {$k - 1}]]]
        }
      }
    }
    set chain $best

    # A synchronizer's first stage must not drive the scan output.
    set tail [llength $chain]
    while {$tail > 1 && [regexp {(^|\.)meta(\$|_reg|$)} [[lindex $chain [expr {$tail - 1}]] getName]]} {
      incr tail -1
    }
    if {$tail < [llength $chain]} {
      set keep [lindex $chain [expr {$tail - 1}]]
      set chain [lreplace $chain [expr {$tail - 1}] [expr {$tail - 1}]]
      lappend chain $keep
    }

    # Connect scan_in, SI from the previous QN, scan_out
    set net [port_net $block "$scan_in_port\[$bit\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    set out_pin [$block findBTerm "$scan_out_port\[$bit\]"]
    set old_net [$out_pin getNet]
    if {$old_net ne "NULL"} {
      $out_pin disconnect
      remove_dangling $old_net
    }
    $out_pin connect $net
    puts $report [format "%-6s %-6s %6d  %-40s %s" $clock $bit [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report

save_stage scan_stitch
