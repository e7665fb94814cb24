source $::env(FLOW_DIR)/common.tcl

load_stage scan_swap

# SPARE CELLS
# Groups of unused cells for metal-only changes after release. Each group sits in
# two rows, fixed and dont_touch, with its inputs on a tie cell of its own and its
# outputs open. Active-low set and reset pins go to the tie-high cell.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set spare_mix {
  TIELOx1 1 TIEHIx1 1 SDFHx1 2 DFFHQNx1 1 DFFASRHQNx1 1 NAND2x1 2 NOR2x1 2 INVx1 2
  AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 AND2x2 1 OR2x2 1 BUFx2 1
}
set group_masters {}
set group_width 0
foreach {cell count} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$vt"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend group_masters $master
    incr group_width [$master getWidth]
  }
}

# A group takes one row, or two (spare_rows) with its cells split about evenly
# between them, which also fits the channels beside the SRAMs.
if {$spare_rows == 1} {
  set halves [list $group_masters {}]
  set pair_width $group_width
} else {
  set halves {{} {}}
  set lower_width 0
  foreach master $group_masters {
    if {$lower_width < $group_width / 2} {
      lset halves 0 [concat [lindex $halves 0] [list $master]]
      incr lower_width [$master getWidth]
    } else {
      lset halves 1 [concat [lindex $halves 1] [list $master]]
    }
  }
  set pair_width [expr {max($lower_width, $group_width - $lower_width)}]
}

# FREE ROW SEGMENTS
# Placed instances (macros, partitions, taps) with a halo, fences and hard
# blockages are taken out of each row.
set halo [expr {round(2.0 * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_segments {x0 x1 y0 y1 boxes} {
  set cuts {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
    lappend cuts [list $bx0 $bx1]
  }
  set segments {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $start} {
      lappend segments [list $start [expr {min($c0, $x1)}]]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} {
    lappend segments [list $start $x1]
  }
  return $segments
}

# Rows by index, each with its free segments
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [$site getWidth] \
    [free_segments [$box xMin] [$box xMax] [$box yMin] [$box yMax] $keep_out]]
}
set rows [lsort -integer -index 0 $rows]

# Pairs of rows, one on top of the other, whose free segments overlap; with
# one row a group, each row pairs with itself
proc overlaps {lower upper} {
  set spans {}
  foreach a $lower {
    foreach b $upper {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend spans [list $lo $hi]
      }
    }
  }
  return $spans
}
set rows_at {}
set index 0
foreach row $rows {
  dict lappend rows_at [lindex $row 0] $index
  incr index
}
proc row_pairs {} {
  global rows rows_at spare_rows
  if {$spare_rows == 1} {
    set index -1
    return [lmap row $rows { incr index; list $index $index }]
  }
  set pairs {}
  set index 0
  foreach row $rows {
    lassign $row y x0 x1 y1
    if {[dict exists $rows_at $y1]} {
      foreach other [dict get $rows_at $y1] {
        lassign [lindex $rows $other] oy ox0 ox1
        if {$ox1 > $x0 && $ox0 < $x1 && ($ox0 - $x0) % [lindex $row 5] == 0} {
          lappend pairs [list $index $other]
        }
      }
    }
    incr index
  }
  return $pairs
}
set pairs [row_pairs]

# SAMPLES OF THE FREE AREA
# One point every 2 um along every fifth pair of rows, where a group fits.
set step [expr {round(2.0 * $dbu)}]
set samples {}
set index 0
foreach pair $pairs {
  if {[incr index] % 5} continue
  lassign $pair lower upper
  set y [lindex $rows $lower 3]
  foreach span [overlaps [lindex $rows $lower 6] [lindex $rows $upper 6]] {
    lassign $span s0 s1
    if {$s1 - $s0 < $pair_width} continue
    for {set x [expr {$s0 + $step / 2}]} {$x < $s1} {incr x $step} {
      lappend samples [list $x $y]
    }
  }
}
if {[llength $samples] == 0} {
  error "spares: no free pair of rows holds a group"
}

# GROUP CENTRES
# Farthest-point seeds, then a few rounds of moving each centre to the mean of
# the samples nearest it, spread the groups evenly over the free area.
set count $spare_groups
set first [lindex $samples [expr {[llength $samples] / 2}]]
set centres [list $first]
set nearest {}
foreach sample $samples {
  lassign $sample sx sy
  lappend nearest [expr {hypot($sx - [lindex $first 0], $sy - [lindex $first 1])}]
}
while {[llength $centres] < $count} {
  set best -1
  set far 0
  set i 0
  foreach distance $nearest {
    if {$distance > $best} {
      set best $distance
      set far $i
    }
    incr i
  }
  set centre [lindex $samples $far]
  lappend centres $centre
  set updated {}
  foreach sample $samples distance $nearest {
    lassign $sample sx sy
    lappend updated [expr {min($distance, hypot($sx - [lindex $centre 0], $sy - [lindex $centre 1]))}]
  }
  set nearest $updated
}
for {set round 0} {$round < 8} {incr round} {
  set sums [lrepeat $count {0 0 0}]
  foreach sample $samples {
    lassign $sample sx sy
    set best -1
    set pick 0
    set i 0
    foreach centre $centres {
      set distance [expr {hypot($sx - [lindex $centre 0], $sy - [lindex $centre 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set pick $i
      }
      incr i
    }
    lassign [lindex $sums $pick] ax ay an
    lset sums $pick [list [expr {$ax + $sx}] [expr {$ay + $sy}] [expr {$an + 1}]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum ax ay an
    lappend moved [expr {$an ? [list [expr {$ax / $an}] [expr {$ay / $an}]] : $centre}]
  }
  set centres $moved
}

# Extra groups beside the logic that later changes are likeliest to touch
foreach {name x y extra} $spare_extra {
  for {set i 0} {$i < $extra} {incr i} {
    set angle [expr {6.2832 * $i / $extra}]
    lappend centres [list [expr {round(($x + 6.0 * cos($angle)) * $dbu)}] [expr {round(($y + 6.0 * sin($angle)) * $dbu)}]]
  }
}

# PLACE EACH GROUP
# At the nearest spot of its centre, on the site grid, clear of groups already
# placed. The spot leaves both rows' segments, with a site either side.
proc cut_segment {index x width} {
  global rows
  set site_width [lindex $rows $index 5]
  set segments {}
  foreach segment [lindex $rows $index 6] {
    lassign $segment s0 s1
    if {$s0 <= $x && $x + $width <= $s1} {
      if {$x - $site_width - $s0 > 0} { lappend segments [list $s0 [expr {$x - $site_width}]] }
      if {$s1 - ($x + $width + $site_width) > 0} { lappend segments [list [expr {$x + $width + $site_width}] $s1] }
    } else {
      lappend segments $segment
    }
  }
  lset rows $index 6 $segments
}

proc take_spot {cx cy width} {
  global rows pairs
  set best {}
  set best_cost -1
  foreach pair $pairs {
    lassign $pair lower upper
    lassign [lindex $rows $lower] y x0 x1 y1 orient site_width
    set dy [expr {abs($y1 - $cy)}]
    if {$best_cost >= 0 && $dy > $best_cost} continue
    foreach span [overlaps [lindex $rows $lower 6] [lindex $rows $upper 6]] {
      lassign $span s0 s1
      set lo [expr {$x0 + (($s0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set hi [expr {$x0 + (($s1 - $width - $x0) / $site_width) * $site_width}]
      if {$hi < $lo} continue
      set x [expr {$x0 + ((min(max($cx - $width / 2, $lo), $hi) - $x0) / $site_width) * $site_width}]
      set x [expr {max($x, $lo)}]
      set cost [expr {hypot($x + $width / 2 - $cx, $dy)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $lower $upper $x]
      }
    }
  }
  if {$best eq {}} {
    error "spares: no spot for a group near $cx $cy"
  }
  lassign $best lower upper x
  cut_segment $lower $x $width
  cut_segment $upper $x $width
  return $best
}

set placed {}
set spare_insts {}
set spare_nets {}
set group 0
foreach centre $centres {
  lassign $centre cx cy
  lassign [take_spot $cx $cy $pair_width] lower upper x_start
  lappend placed [list [expr {$x_start + $pair_width / 2}] [lindex $rows $lower 3]]
  set prefix spare_$group
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set cell 0
  foreach row_index [list $lower $upper] half $halves {
    set x $x_start
    set y [lindex $rows $row_index 0]
    set orient [lindex $rows $row_index 4]
    foreach master $half {
      set inst [odb::dbInst_create $block $master ${prefix}_$cell]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match TIE* [$master getName]]} {
          if {[$iterm isOutputSignal]} {
            $iterm connect [expr {[string match TIELO* [$master getName]] ? $low : $high}]
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$pin in {SETN RESETN} ? $high : $low}]
        }
      }
      set x [expr {$x + [$master getWidth]}]
      incr cell
    }
  }
  lappend spare_nets $low $high
  incr group
}
global_connect

# Connected first, since odb refuses a new connection to a dont_touch cell
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}

# REPORT
# Distance from the free row area, sampled as above on every segment, to the
# nearest group, over all segments and over those wide enough for a group
set worst 0.0
set worst_at {}
set worst_wide 0.0
set index 0
foreach row $rows {
  lassign $row y x0 x1 y1
  if {[incr index] % 5} continue
  foreach segment [free_segments $x0 $x1 $y [expr {$y1}] $keep_out] {
    lassign $segment s0 s1
    for {set x [expr {$s0 + $step / 2}]} {$x < $s1} {incr x $step} {
      set best -1
      foreach spot $placed {
        set distance [expr {hypot($x - [lindex $spot 0], $y - [lindex $spot 1])}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_at [list $x $y]
      }
      if {$s1 - $s0 >= $pair_width && $best > $worst_wide} {
        set worst_wide $best
      }
    }
  }
}
set cells [expr {$group * [llength $group_masters]}]
file mkdir $results/spares
set report [open $results/spares/spares.rpt w]
puts $report [format "groups %d\ncells %d\ngroup_size_um %.2f, rows %d\nfarthest_row_um %.1f at %.1f %.1f\nfarthest_wide_row_um %.1f" $group $cells \
  [expr {$pair_width / double($dbu)}] $spare_rows [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}] \
  [expr {$worst_wide / $dbu}]]
set index 0
foreach spot $placed {
  puts $report [format "spare_%d %.2f %.2f" $index [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
  incr index
}
close $report
puts [format "spares: %d groups, %d cells, farthest row %.1f um from a group, %.1f um on rows that hold one" \
  $group $cells [expr {$worst / $dbu}] [expr {$worst_wide / $dbu}]]

save_stage spares
