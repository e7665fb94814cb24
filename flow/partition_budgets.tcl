# PARTITION PORT BUDGETS
# A partition's timing view leaves the top whatever its inside paths do not use,
# so the top's repair would spend a partition's spare time at its pins, beyond
# the budget that the partition was closed against. During repair each pin whose
# budget binds tighter than the view gets a max delay that puts its required time
# at the budget, counted from the partition's mean register clock as flat timing
# counts it. These constraints guide the repair only; no report or view reads them.

# Port entries of a partition's sign-off configuration, in order: the first entry
# whose name and mode match binds.
proc read_port_budgets {file} {
  set entries {}
  set entry {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line eq {[[timing.port]]}} {
      if {[dict size $entry]} { lappend entries $entry }
      set entry {name *}
    } elseif {[string match {\[*} $line]} {
      if {[dict size $entry]} { lappend entries $entry }
      set entry {}
    } elseif {[dict size $entry] && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      set value [string map {\" "" [ "" ] "" , " "} $value]
      dict set entry $key $value
    }
  }
  if {[dict size $entry]} { lappend entries $entry }
  close $source
  return $entries
}

# Budget in ps of one port in one mode, or an empty string
proc port_budget {entries port direction mode period} {
  foreach entry $entries {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    if {![string match [dict get $entry name] $port]} continue
    if {[dict exists $entry ${direction}_ns]} {
      return [expr {1000.0 * [lindex [dict get $entry ${direction}_ns] 1]}]
    }
    if {[dict exists $entry ${direction}_pct]} {
      return [expr {$period * [lindex [dict get $entry ${direction}_pct] 1] / 100.0}]
    }
  }
  return {}
}

# Lower end in ps of an input's budget in one mode, or an empty string
proc port_lower_end {entries port mode period} {
  foreach entry $entries {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    if {![string match [dict get $entry name] $port]} continue
    if {[dict exists $entry input_ns]} {
      return [expr {1000.0 * [lindex [dict get $entry input_ns] 0]}]
    }
    if {[dict exists $entry input_pct]} {
      return [expr {$period * [lindex [dict get $entry input_pct] 0] / 100.0}]
    }
  }
  return {}
}

# Mean insertion delay of a partition's registers behind its clock pin at SS, from
# its final figures: the registers' mean arrival less that at the clock port's
# loads, which is the driving cell of the partition's own SDC (15.9 ps in the
# tile, 3.5 ps in norm at 1.0). Both carry the late derate, where flat timing
# counts the mean between early and late.
proc partition_insertion {partition} {
  set source [open $::env(BUILD_ROOT)/$partition/final/metrics.txt]
  set figures [string map {\n " "} [read $source]]
  close $source
  return [expr {([dict get $figures clock_latency_mean_ps] - [dict get $figures clock_port_ps]) / 1.05}]
}

# Latest arrival over both edges, or an empty string for an untimed pin
proc pin_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} { lappend values $value }
  }
  if {$values eq {}} { return {} }
  return [tcl::mathfunc::max {*}$values]
}

# Earliest required time over both edges
proc pin_required {pin} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e9} continue
    lappend values [expr {$arrival + $slack}]
  }
  if {$values eq {}} { return {} }
  return [tcl::mathfunc::min {*}$values]
}

# Slack that the budget leaves a pin: an input's latest arrival against the
# budget, an output's required time against what the budget leaves the top
proc budget_slack {pin direction wanted} {
  if {$direction eq "input"} {
    set arrival [pin_arrival $pin]
    return [expr {$arrival eq {} ? {} : $wanted - $arrival}]
  }
  set required [pin_required $pin]
  return [expr {$required eq {} ? {} : $required - $wanted}]
}

# A max delay takes the period's place, so a pin's slack moves by as much as the
# delay is set below the period. Pins whose budget leaves them more than
# budget_reach ps are left to their views.
proc apply_partition_budgets {mode} {
  global partition_budget_margin
  set period [get_property [get_clocks clk] period]
  set uncertainty 25.0
  set reach 50.0
  set margin [expr {[info exists partition_budget_margin] ? $partition_budget_margin : 0}]
  set block [ord::get_db_block]
  set applied 0
  set corrected 0
  set tightest {}
  foreach inst [$block getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::env(BLOCKS)} continue
    set name [$inst getName]
    if {![info exists ::partition_port_entries($partition)]} {
      set ::partition_port_entries($partition) [read_port_budgets signoff/$partition.toml]
    }
    set entries $::partition_port_entries($partition)
    set clock_pin [get_pins $name/clk]
    set pin_arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    set mean [expr {$pin_arrival + [partition_insertion $partition]}]
    set groups {}
    set goals {}
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port eq "clk"} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      set budget [port_budget $entries $port $direction $mode $period]
      if {$budget eq {}} continue
      if {$direction eq "input"} {
        set wanted [expr {$mean + $budget - $margin}]
      } else {
        set wanted [expr {$period + $mean - $uncertainty - $budget + $margin}]
      }
      set goal [budget_slack $pin $direction $wanted]
      set slack [get_property $pin slack_max]
      if {$goal eq {} || ![string is double -strict $slack] || abs($slack) > 1e9} continue
      if {$goal >= $slack || $goal >= $reach} continue
      set delay [expr {round($period - ($slack - $goal))}]
      dict lappend groups [list $direction $delay] $pin
      dict set goals [get_full_name $pin] $goal
      if {$tightest eq {} || $goal < [lindex $tightest 0]} {
        set tightest [list $goal [get_full_name $pin]]
      }
    }
    dict for {key pins} $groups {
      lassign $key direction delay
      budget_max_delay $direction $delay $pins
      incr applied [llength $pins]
    }

    # A max delay to an output port leaves out the capture clock's latency, which
    # one to a register keeps, so each pin is measured again and set once more by
    # what it missed.
    set corrections {}
    dict for {key pins} $groups {
      lassign $key direction delay
      foreach pin $pins {
        set error [expr {[get_property $pin slack_max] - [dict get $goals [get_full_name $pin]]}]
        if {abs($error) > 1.0} {
          dict lappend corrections [list $direction [expr {round($delay - $error)}]] $pin
        }
      }
    }
    dict for {key pins} $corrections {
      lassign $key direction delay
      if {$direction eq "input"} {
        unset_path_exceptions -setup -to $pins
      } else {
        unset_path_exceptions -setup -through $pins
      }
      budget_max_delay $direction $delay $pins
      incr corrected [llength $pins]
    }
  }
  puts [format "partition budgets (%s): %d pins held to their budgets, %d set again%s" $mode $applied $corrected \
    [expr {$tightest eq {} ? "" : [format ", least slack %.1f ps at %s" {*}$tightest]}]]
}

proc budget_max_delay {direction delay pins} {
  if {$direction eq "input"} {
    set_max_delay $delay -to $pins
  } else {
    set_max_delay $delay -through $pins
  }
}

# LOWER ENDS
# A partition closed its hold against the earliest arrival that its budget allows
# at each input, counted from its mean register clock at FF. Its view asks less
# wherever its own path from the pin is long, so during the top's hold repair each
# input whose lower end binds tighter than the view gets a min delay that puts
# its required time at the lower end plus a margin. partition_lower_end_margin
# lists port patterns with their margins in ps; the first that matches counts,
# and a port that no pattern matches is left to its view.

# Mean insertion delay at FF from the clock pin, without the early derate, from
# the partition's final figures: the registers' mean arrival less that at the
# clock port's loads, which is the driving cell that the partition's SDC sets
proc partition_insertion_fast {partition} {
  set source [open $::env(BUILD_ROOT)/$partition/final/metrics.txt]
  set figures [string map {\n " "} [read $source]]
  close $source
  return [expr {([dict get $figures clock_latency_mean_fast_ps] - [dict get $figures clock_port_fast_ps]) / 0.95}]
}

# Earliest arrival over both edges, or an empty string for an untimed pin
proc pin_arrival_early {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} { lappend values $value }
  }
  if {$values eq {}} { return {} }
  return [tcl::mathfunc::min {*}$values]
}

# The earliest arrivals are the fast corner's with the early derate, and flat
# timing at FF counts the mean clock between the early and late derates, so a
# clock pin's arrival is taken without the derate.
proc apply_partition_lower_ends {mode} {
  global partition_lower_end_margin
  set period [get_property [get_clocks clk] period]
  set reach 50.0
  set margins [expr {[info exists partition_lower_end_margin] ? $partition_lower_end_margin : {}}]
  set block [ord::get_db_block]
  set applied 0
  set corrected 0
  set tightest {}
  foreach inst [$block getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::env(BLOCKS)} continue
    set name [$inst getName]
    if {![info exists ::partition_port_entries($partition)]} {
      set ::partition_port_entries($partition) [read_port_budgets signoff/$partition.toml]
    }
    set entries $::partition_port_entries($partition)
    set clock_arrival [expr {[get_property [get_pins $name/clk] arrival_min_rise] / 0.95}]
    set mean [expr {$clock_arrival + [partition_insertion_fast $partition]}]
    set groups {}
    set goals {}
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port eq "clk" || [get_property $pin direction] ne "input"} continue
      set lower [port_lower_end $entries $port $mode $period]
      if {$lower eq {}} continue
      set margin {}
      foreach {pattern value} $margins {
        if {[string match $pattern $port]} {
          set margin $value
          break
        }
      }
      if {$margin eq {}} continue
      set wanted [expr {$mean + $lower + $margin}]
      set arrival [pin_arrival_early $pin]
      set slack [get_property $pin slack_min]
      if {$arrival eq {} || ![string is double -strict $slack] || abs($slack) > 1e9} continue
      set goal [expr {$arrival - $wanted}]
      if {$goal >= $slack || $goal >= $reach} continue
      dict lappend groups [expr {round($wanted)}] $pin
      dict set goals [get_full_name $pin] $goal
      if {$tightest eq {} || $goal < [lindex $tightest 0]} {
        set tightest [list $goal [get_full_name $pin]]
      }
    }
    dict for {delay pins} $groups {
      set_min_delay $delay -to $pins
      incr applied [llength $pins]
    }

    # Each pin is measured again and set once more by what it missed.
    set corrections {}
    dict for {delay pins} $groups {
      foreach pin $pins {
        set error [expr {[get_property $pin slack_min] - [dict get $goals [get_full_name $pin]]}]
        if {abs($error) > 1.0} {
          dict lappend corrections [expr {round($delay + $error)}] $pin
        }
      }
    }
    dict for {delay pins} $corrections {
      unset_path_exceptions -hold -to $pins
      set_min_delay $delay -to $pins
      incr corrected [llength $pins]
    }
  }
  puts [format "partition lower ends (%s): %d pins held to their lower ends, %d set again%s" $mode $applied $corrected \
    [expr {$tightest eq {} ? "" : [format ", least slack %.1f ps at %s" {*}$tightest]}]]
}
