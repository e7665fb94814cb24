source $::env(FLOW_DIR)/common.tcl

set out $results
file mkdir $out
set mode $::env(TMU_MODE)
set check [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
set figures [open $out/figures.csv w]
puts $figures "key,value"

proc record {key value} {
  global figures
  puts $figures "$key,$value"
  flush $figures
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

record level $level
record mode $mode
record corner $::env(CORNER)
record check [expr {$check eq "max" ? "setup" : "hold"}]

# NETLISTS
read_views
read_verilog $::env(NETLIST)
foreach netlist $::env(PARTITION_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $level

# Linking gives every copy of a module after the first a module of its own,
# named after the instance.
set instances {}
foreach cell [expr {[llength $::env(PARTITIONS)] ? [get_cells -filter "is_hierarchical == 1" *] : {}}] {
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  foreach partition $::env(PARTITIONS) {
    if {$module eq $partition || $module eq "${partition}_$name"} {
      dict set instances $name $partition
    }
  }
}
foreach partition $::env(PARTITIONS) {
  if {$partition ni [dict values $instances]} {
    error "no instance of $partition in $level"
  }
}
dict for {instance partition} $instances {
  record instance/$instance $partition
}

# PARASITICS
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
dict for {instance partition} $instances {
  set index [lsearch -exact $::env(PARTITIONS) $partition]
  read_spef -path $instance [lindex $::env(PARTITION_SPEFS) $index]
}
report_parasitic_annotation > $out/parasitics.rpt

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The top's SDC leaves out what only the partitions' own SDCs set: the derate of
# their typical-only SRAMs and case analysis on their collar selects. Both are
# repeated here for every copy.
foreach macro $::env(PARTITION_MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
if {$mode ne "shift"} {
  dict for {instance partition} $instances {
    set_case_analysis [expr {$mode eq "func"}] [get_pins $instance/bist_sel_q*/QN]
  }
}

# CLOCKS
proc register_clock_pins {clock prefix} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {[string match $prefix* [get_full_name $pin]] && ![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Midway between early and late, as the port budgets count it
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# Loads inside the instance of the net on its clock pin
proc clock_roots {instance} {
  set roots {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]]} {
      lappend roots $pin
    }
  }
  return $roots
}

set clock [get_clocks clk]
set ideal_top [expr {$::env(SPEF) eq "" && [dict size $instances]}]
record clocks [expr {$ideal_top ? "ideal_top" : "propagated"}]

if {!$ideal_top} {
  set_propagated_clock [all_clocks]
} else {
  # IDEAL TOP
  # Without the top's tree and parasitics, its clocks stay ideal, and each
  # partition's tree is timed from its clock pin. That pin gets the clock at the
  # top's ideal latency less the partition's own mean insertion delay, with no
  # slew, which is what the top's tree is built to deliver. The SDC's helper has
  # propagated every clock by now, so that is undone first. Path reports still
  # show the port's driving cell delay on the clock port and take it back at the
  # partition's first clock buffer. The sum is the assigned arrival.
  unset_propagated_clock [all_clocks]
  set source [get_property $clock sources]
  dict for {instance partition} $instances {
    set roots [clock_roots $instance]
    set_propagated_clock $roots
    set_assigned_transition 0 $roots
    set_assigned_delay -net -from $source -to $roots 0
  }
  set insertion {}
  dict for {instance partition} $instances {
    dict set insertion $instance [mean_arrival [register_clock_pins $clock $instance/]]
  }

  set top_latency [tcl::mathfunc::max {*}[dict values $insertion]]
  set_clock_latency $top_latency $clock
  dict for {instance partition} $instances {
    set_assigned_delay -net -from $source -to [clock_roots $instance] \
      [expr {$top_latency - [dict get $insertion $instance]}]
    record insertion_ps/$instance [format %.1f [dict get $insertion $instance]]
  }
  record top_latency_ps [format %.1f $top_latency]
}

record period_ps [format %.1f [get_property $clock period]]
dict for {instance partition} $instances {
  record mean_clock_ps/$instance [format %.1f [mean_arrival [register_clock_pins $clock $instance/]]]
}

# SLACK
record wns_ps [format %.1f [worst_slack -$check]]
record tns_ps [format %.1f [total_negative_slack -$check]]
record violators [sta::endpoint_violation_count $check]

# The worst path to each of the worst endpoints, over all path groups
proc report_worst {check count file args} {
  set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 {*}$args]
  set ends [lrange $ends 0 [expr {$count - 1}]]
  close [open $file w]
  set rows {}
  foreach end $ends {
    report_checks -path_delay $check {*}$args -to [$end pin] -format full_clock -digits 1 >> $file
    lappend rows [list [ps [$end slack]] [$end path_group_name] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }
  return $rows
}

proc write_paths {file rows} {
  set paths [open $file w]
  puts $paths "rank,slack_ps,group,startpoint,endpoint"
  set rank 0
  foreach row $rows {
    puts $paths [join [list [incr rank] {*}$row] ,]
  }
  close $paths
}

write_paths $out/worst.csv [report_worst $check 10 $out/worst.rpt]

# BOUNDARY PATHS
if {[dict size $instances]} {
  set boundary {}
  dict for {instance partition} $instances {
    lappend boundary {*}[get_pins $instance/*]
  }
  set rows [report_worst $check 10 $out/boundary.rpt -through $boundary]
  write_paths $out/boundary.csv $rows
  record boundary_wns_ps [expr {[llength $rows] ? [lindex $rows 0 0] : ""}]
}

# INSIDE EACH PARTITION
# Register to register only, to compare with the partition timed alone
set inside [expr {[dict size $instances] ? [dict keys $instances] : [list ""]}]
close [open $out/inside.rpt w]
foreach instance $inside {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match $prefix* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set end [lindex [find_timing_paths -path_delay $check -from $registers -to $registers -group_path_count 1] 0]
  record inside_ps/[expr {$instance eq "" ? $level : $instance}] [ps [$end slack]]
  report_checks -path_delay $check -from $registers -to [$end pin] -format full_clock -digits 1 >> $out/inside.rpt
}

# PORT BUDGETS
# Arrival at each partition input and the required time at each output, from the
# top's side. The summary holds them against the budgets, which count from the
# partition's mean clock arrival.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

# In the hold runs only the inputs' earliest arrival is written, for the budgets'
# lower ends.
if {$check eq "min" && [dict size $instances]} {
  set budget [open $out/ports.csv w]
  puts $budget "instance,partition,port,direction,arrival_min_ps"
  dict for {instance partition} $instances {
    foreach pin [get_pins $instance/*] {
      if {[get_full_name $pin] eq "$instance/clk" || [get_property $pin direction] ne "input"} continue
      set values [lmap edge {rise fall} { get_property $pin arrival_min_$edge }]
      set values [lmap value $values { expr {[finite $value] ? $value : [continue]} }]
      set arrival [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : ""}]
      set port [string range [get_full_name $pin] [string length $instance/] end]
      puts $budget [join [list $instance $partition $port input $arrival] ,]
    }
  }
  close $budget
}

if {$check eq "max" && [dict size $instances]} {
  # The top's setup uncertainty, read off its worst boundary path, turns a required
  # time into the output delay that a partition SDC would state.
  set uncertainty ""
  set report [open $out/boundary.rpt]
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} [read $report] -> uncertainty
  close $report
  record setup_uncertainty_ps [expr {$uncertainty eq "" ? "" : -$uncertainty}]

  set budget [open $out/ports.csv w]
  puts $budget "instance,partition,port,direction,arrival_ps,required_ps"
  dict for {instance partition} $instances {
    foreach pin [get_pins $instance/*] {
      if {[get_full_name $pin] eq "$instance/clk"} continue
      set direction [get_property $pin direction]
      set arrival ""
      set required ""
      if {$direction eq "input"} {
        set values [lmap edge {rise fall} { get_property $pin arrival_max_$edge }]
        set values [lmap value $values { expr {[finite $value] ? $value : [continue]} }]
        if {[llength $values]} { set arrival [format %.1f [tcl::mathfunc::max {*}$values]] }
      } elseif {$direction eq "output"} {
        set values [lmap edge {rise fall} { get_property $pin required_max_$edge }]
        set values [lmap value $values { expr {[finite $value] ? $value : [continue]} }]
        if {[llength $values]} { set required [format %.1f [tcl::mathfunc::min {*}$values]] }
      } else {
        continue
      }
      set port [string range [get_full_name $pin] [string length $instance/] end]
      puts $budget [join [list $instance $partition $port $direction $arrival $required] ,]
    }
  }
  close $budget
}

close $figures
