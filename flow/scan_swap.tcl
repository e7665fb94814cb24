source $::env(FLOW_DIR)/common.tcl

load_stage pdn

# SWAP FLOPS FOR SCAN FLOPS
# SE joins scan_en at once; SI stays open until the chains are stitched by location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set twin_master [$db findMaster $twin]

  # odb swaps only between masters of equal pin count, so the flop is rebuilt under its own name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  # A flop in a placement fence stays in its group
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin_master $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] left as they are"
foreach entry $kept {
  puts "  not swapped: $entry"
}

save_stage scan_swap
