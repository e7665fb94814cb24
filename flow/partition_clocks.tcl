# Sourced by the tree stage of a level with hardened partitions, after the register
# tree is built. Needs partition_clock_pins (the partitions' clk pins, taken off the
# clock net before the tree) and the partitions' final figures.

set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set stage_master [$db findMaster BUFx12_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set trim_masters [lmap name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {$db findMaster $name}]
if {"NULL" in $trim_masters} { error "partition clock: a trim buffer is not in the library" }
set stage_length 50.0       ;# um of wire a repeater drives
set tolerance 6.0           ;# ps either side of the target arrival

proc um_point {x y} {
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc box_center {box} {
  um_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inside_partition {x y} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
    set box [$inst getBBox]
    lassign [um_point [$box xMin] [$box yMin]] lx ly
    lassign [um_point [$box xMax] [$box yMax]] ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

proc new_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A pad buffer goes in front of the sinks that a net feeds, so that they arrive later.
proc add_pad {net name x y} {
  global pad_master
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set pad [new_cell $pad_master $name $x $y]
  set out [new_net ${name}_out]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $out
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $out
  return $out
}

proc remove_pad {name net out} {
  global block
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy $out
}

proc refresh_timing {} {
  estimate_parasitics -placement
}

proc partition_latency {master} {
  set file [open $::env(BUILD_ROOT)/$master/final/metrics.txt]
  set figures [read $file]
  close $file
  if {![regexp {clock_latency_mean_ps ([-0-9.]+)} $figures -> latency]} {
    error "no clock latency in the figures of $master"
  }
  return $latency
}

# REPEATER CHAINS
# Each partition pin gets its own chain from the clock port, along an L through the
# channels, with one repeater every stage_length.
lassign [box_center [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set chain_head {}
foreach iterm $partition_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  if {![inside_partition $port_x $pin_y]} {
    set corner [list $port_x $pin_y]
  } else {
    set corner [list $pin_x $port_y]
  }
  set legs [list [list $port_x $port_y] $corner [list $pin_x $pin_y]]
  set first [expr {abs([lindex $corner 0] - $port_x) + abs([lindex $corner 1] - $port_y)}]
  set length [expr {$first + abs($pin_x - [lindex $corner 0]) + abs($pin_y - [lindex $corner 1])}]
  set stages [expr {max(1, int(ceil($length / $stage_length)))}]

  set net $port_net
  for {set k 0} {$k < $stages} {incr k} {
    set distance [expr {$length * ($k + 0.5) / $stages}]
    if {$distance <= $first} {
      set t [expr {$first > 0 ? $distance / $first : 0}]
      set x [expr {$port_x + $t * ([lindex $corner 0] - $port_x)}]
      set y [expr {$port_y + $t * ([lindex $corner 1] - $port_y)}]
    } else {
      set rest [expr {$length - $first}]
      set t [expr {($distance - $first) / $rest}]
      set x [expr {[lindex $corner 0] + $t * ($pin_x - [lindex $corner 0])}]
      set y [expr {[lindex $corner 1] + $t * ($pin_y - [lindex $corner 1])}]
    }
    set y [expr {max($y, 3.0)}]
    set buffer [new_cell $stage_master clkpart_${name}_$k $x $y]
    [$buffer findITerm A] connect $net
    set net [new_net clkpart_${name}_net$k]
    [$buffer findITerm Y] connect $net
    if {$k == 0} {
      dict set chain_head $name [list $net $x $y]
    }
  }
  $iterm connect $net
  puts [format "partition clock: %s, %.0f um from the port, %d repeaters" $name $length $stages]
}
detailed_placement
refresh_timing

# TARGETS
# Boundary registers on both sides must see the same mean arrival, so each pin
# arrives early by its partition's own mean latency.
lassign [register_clock_arrival] top_latency
set latest 0.0
foreach iterm $partition_clock_pins {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/clk]
  set latency [partition_latency [[$inst getMaster] getName]]
  dict set internal [$inst getName] $latency
  set reach [expr {[get_property $pin arrival_max_rise] + $latency}]
  set latest [expr {max($latest, $reach)}]
  puts [format "partition clock: %s pin %.1f ps, internal %.1f ps" [$inst getName] [get_property $pin arrival_max_rise] $latency]
}
set target [expr {max($top_latency, $latest)}]
puts [format "partition clock: top registers %.1f ps, target %.1f ps" $top_latency $target]

# TOP TREE DELAY
# Where the farthest partition cannot be reached in time, the register tree waits
# for it behind pad buffers at its root.
set root_sinks {}
foreach iterm [$port_net getITerms] {
  if {![string match clkpart_* [[$iterm getInst] getName]]} {
    lappend root_sinks $iterm
  }
}
if {[llength $root_sinks] > 0 && $target > $top_latency + $tolerance} {
  lassign [box_center [[[lindex $root_sinks 0] getInst] getBBox]] root_x root_y
  set root_net [new_net clkpad_root_net]
  foreach iterm $root_sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  set pad_buffer [new_cell $pad_master clkpad_root_in $root_x $root_y]
  [$pad_buffer findITerm A] connect $port_net
  [$pad_buffer findITerm Y] connect $root_net
  set count 1
  refresh_timing
  lassign [register_clock_arrival] top_latency
  while {$top_latency < $target - $tolerance && $count < 40} {
    set root_net [add_pad $root_net clkpad_root_$count $root_x $root_y]
    incr count
    refresh_timing
    lassign [register_clock_arrival] top_latency
  }
  puts [format "partition clock: %d pad buffers at the root, top registers %.1f ps" $count $top_latency]
}

# PARTITION DELAY
foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  set pin [get_pins $name/clk]
  set want [expr {$top_latency - [dict get $internal $name]}]
  lassign [dict get $chain_head $name] net x y
  set count 0
  while {[get_property $pin arrival_max_rise] < $want - $tolerance && $count < 40} {
    set before [get_property $pin arrival_max_rise]
    set padded [add_pad $net clkpad_${name}_$count $x $y]
    refresh_timing
    # A pad that overshoots becomes the buffer size that lands nearest the target,
    # and comes out again where none lands nearer than the pin did without it.
    if {[get_property $pin arrival_max_rise] > $want} {
      set pad [$block findInst clkpad_${name}_$count]
      set best {}
      set best_error [expr {$want - $before}]
      foreach master $trim_masters {
        $pad swapMaster $master
        refresh_timing
        set error [expr {abs([get_property $pin arrival_max_rise] - $want)}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      if {$best eq {}} {
        remove_pad clkpad_${name}_$count $net $padded
      } else {
        $pad swapMaster $best
        incr count
      }
      refresh_timing
      break
    }
    set net $padded
    incr count
  }
  puts [format "partition clock: %s pin %.1f ps for %.1f ps, %d pad buffers" $name \
    [get_property $pin arrival_max_rise] $want $count]
}
detailed_placement
global_connect
refresh_timing
