set level    $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

source $::env(FLOW_DIR)/config/$level.tcl

# CORNER VIEWS
set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}

proc read_views {} {
  global platform cell_libs lib_dir
  read_lef $::env(TECH_LEF)
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach lib $cell_libs {
    read_liberty $lib
  }

  # SRAMs have a typical view only, derated in the SDC
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
  }

  # Hardened partitions
  foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD_ROOT)/$block/views/$block.lef
    read_liberty $::env(BUILD_ROOT)/$block/views/${block}_$::env(CORNER).lib
  }

  # Repair keeps to the cells that synthesis may use, and adds no state or clock gates.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
}

proc load_stage {stage} {
  global level results
  read_views
  read_db $results/$stage/$level.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
  global level results
  file mkdir $results/$stage
  write_db $results/$stage/$level.odb
}

proc save_def {stage} {
  global level results
  write_def $results/$stage/$level.def
}

# Scan twin of a flop: same edge, drive and threshold, with only QN like the flop
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x$drive\_$suffix
  }
  return {}
}

# Spare cells (flow/spares.tcl) take no part in scan, repair or the cell counts.
# One whose output a metal-only change has connected is a logic cell again.
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CLKN}} {
      return [expr {![string match ICG* [$master getName]]}]
    }
  }
  return 0
}

proc set_routing_setup {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}
