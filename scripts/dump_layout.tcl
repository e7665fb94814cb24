set db_file $::env(LAYOUT_DB)
set dump_file $::env(LAYOUT_DUMP)
source $::env(LAYOUT_CONFIG)

read_db $db_file
set block [ord::get_db_block]
set out [open $dump_file w]
proc record {args} {
  global out
  puts $out [join $args "\t"]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
record design [$block getName]
record dbu [$block getDbUnitsPerMicron]
record die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
record core [$core xMin] [$core yMin] [$core xMax] [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
record site [$site getWidth] [$site getHeight]

# CELLS
# Standard cells are counted by threshold, taken from the master's suffix. Fill, taps,
# end caps and spare cells are kept apart, since they are no logic.
proc cell_kind {master} {
  set type [$master getType]
  if {[$master isFiller] || $type eq "CORE_SPACER"} {
    return fill
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master isEndCap] || [string match ENDCAP* $type]} {
    return endcap
  }
  return logic
}

set tally {}
proc tally_add {key area} {
  global tally
  if {![dict exists $tally $key]} {
    dict set tally $key {0 0}
  }
  lassign [dict get $tally $key] count sum
  dict set tally $key [list [incr count] [expr {$sum + $area}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set kind [expr {$name in $::env(MACROS) ? "sram" : "partition"}]
    set box [$inst getBBox]
    record hard [$inst getName] $name $kind [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    tally_add "$kind -" $area
    continue
  }
  set vt other
  regexp {_(SL|L|R)$} $name -> vt
  # A spare whose output a change has connected counts as logic
  set spare [string match spare_* [$inst getName]]
  foreach iterm [expr {$spare ? [$inst getITerms] : {}}] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
      set spare 0
    }
  }
  if {$spare} {
    tally_add "spare $vt" $area
    continue
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
  tally_add "[cell_kind $master] $vt" $area
}
dict for {key value} $tally {
  record cells {*}$key {*}$value
}
record scan_flops $scan_flops

# SCAN CHAINS
# Each chain is followed from its scan input through SI and QN, and through any buffers
# that repair put on the way, to the scan output.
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
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![dict exists $on_chain [$cell getName]]} {
          set next $cell
        } elseif {[[$cell getMaster] isBlock] && [string match scan_* $pin]} {
          lappend blocks "[$cell getName]/$pin"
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

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}
}

set on_chain {}
set traced {}
foreach {clock first last} $scan_groups {
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set traced $bit 1
    set net [port_net "$scan_in_port\[$bit\]"]
    set status [expr {[$block findBTerm "$scan_in_port\[$bit\]"] eq "NULL" ? "missing" : "open"}]
    set length 0
    set crossed {}
    while 1 {
      if {$net eq "NULL"} {
        break
      }
      lassign [chain_step $net "$scan_out_port\[$bit\]"] next reached_out blocks
      lappend crossed {*}$blocks
      if {$next eq ""} {
        if {$reached_out} {
          set status closed
        }
        break
      }
      dict set on_chain [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    record chain $bit $clock $length $status [join $crossed ,]
  }
}

# Scan bits outside the level's own groups belong to a partition: each must enter one
# partition with no flop of this level on the way, and come back from the same one.
set width 0
foreach bterm [$block getBTerms] {
  if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
    set width [expr {max($width, $bit + 1)}]
  }
}
for {set bit 0} {$bit < $width} {incr bit} {
  if {[dict exists $traced $bit]} {
    continue
  }
  set net [port_net "$scan_in_port\[$bit\]"]
  set entered {}
  set flops 0
  set status open
  if {$net ne "NULL"} {
    lassign [chain_step $net "$scan_out_port\[$bit\]"] next reached_out entered
    if {$next ne ""} {
      set flops 1
    }
  }
  if {[llength $entered] == 1 && !$flops} {
    lassign [split [lindex $entered 0] /] instance pin
    set back [string map [list $scan_in_port $scan_out_port] $pin]
    set iterm [[$block findInst $instance] findITerm $back]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lassign [chain_step [$iterm getNet] "$scan_out_port\[$bit\]"] next reached_out blocks
      if {$reached_out && $next eq "" && [llength $blocks] == 0} {
        set status closed
      }
    }
  }
  record through $bit $flops $status [join $entered ,]
}
close $out
puts "dump_layout: wrote $dump_file"
