# PLACEMENT FENCES
# A boundary register group that the placer would pull towards its logic is fenced
# beside the partition edge that its pins face. Each entry of place_fences is
#   name  members  partition  side  span  depth
# members is a list of {regexp lo hi}: the instances whose name (without escapes)
# matches regexp, with the first capture between lo and hi. The fence lies outside the partition's
# side (west, east, south or north in the placed orientation), 0.5 um off it and
# depth um deep. span is either {f0 f1}, fractions along that edge from its low end,
# or a pin pattern of the partition, whose pins' stretch the fence covers with 3 um
# more at each end. The placer keeps other cells out of a fence.
proc fence_members {block selectors} {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach selector $selectors {
      lassign $selector regexp lo hi
      if {[regexp -- $regexp $name -> index] && $index >= $lo && $index <= $hi} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc apply_place_fences {} {
  global place_fences
  if {![info exists place_fences]} { return }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set um [$block getDbUnitsPerMicron]
  foreach {name selectors partition side span depth} $place_fences {
    set part [$block findInst $partition]
    if {$part eq "NULL"} { error "place_fences $name: no partition $partition" }
    set box [$part getBBox]
    set horizontal [expr {$side in {south north}}]
    if {[llength $span] == 2 && [string is double -strict [lindex $span 0]]} {
      lassign $span f0 f1
      if {$horizontal} {
        set lo_e [expr {[$box xMin] + $f0 * [$box getDX]}]
        set hi_e [expr {[$box xMin] + $f1 * [$box getDX]}]
      } else {
        set lo_e [expr {[$box yMin] + $f0 * [$box getDY]}]
        set hi_e [expr {[$box yMin] + $f1 * [$box getDY]}]
      }
    } else {
      set coords {}
      foreach iterm [$part getITerms] {
        if {![string match $span [[$iterm getMTerm] getName]]} { continue }
        set pin [$iterm getBBox]
        lappend coords [expr {$horizontal ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
      }
      if {$coords eq {}} { error "place_fences $name: no pin $span on $partition" }
      set lo_e [expr {[tcl::mathfunc::min {*}$coords] - 3 * $um}]
      set hi_e [expr {[tcl::mathfunc::max {*}$coords] + 3 * $um}]
    }
    set gap [expr {int(0.5 * $um)}]
    set deep [expr {int($depth * $um)}]
    switch $side {
      south { set rect [list $lo_e [expr {[$box yMin] - $gap - $deep}] $hi_e [expr {[$box yMin] - $gap}]] }
      north { set rect [list $lo_e [expr {[$box yMax] + $gap}] $hi_e [expr {[$box yMax] + $gap + $deep}]] }
      west  { set rect [list [expr {[$box xMin] - $gap - $deep}] $lo_e [expr {[$box xMin] - $gap}] $hi_e] }
      east  { set rect [list [expr {[$box xMax] + $gap}] $lo_e [expr {[$box xMax] + $gap + $deep}] $hi_e] }
      default { error "place_fences $name: side $side" }
    }
    lassign $rect x0 y0 x1 y1
    set x0 [expr {int(max($x0, [$core xMin]))}]
    set y0 [expr {int(max($y0, [$core yMin]))}]
    set x1 [expr {int(min($x1, [$core xMax]))}]
    set y1 [expr {int(min($y1, [$core yMax]))}]
    set members [fence_members $block $selectors]
    if {$members eq {}} { error "place_fences $name: no instance matches $selectors" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    # Fixed cells already inside, such as taps, join the group, or legalisation
    # moves them out of the fence.
    set fixed 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM} || [$inst getGroup] ne "NULL"} { continue }
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        $group addInst $inst
        incr fixed
      }
    }
    puts [format "fence %s: %d instances and %d fixed cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $members] $fixed \
      [expr {double($x0) / $um}] [expr {double($y0) / $um}] [expr {double($x1) / $um}] [expr {double($y1) / $um}]]
  }
}
