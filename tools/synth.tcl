lassign $argv level sources boxes views out

if {$out eq ""} {
    set out build/$level/synth
}
set lib_dir build/lib
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# LIBRARIES
# LVT comes first: it sets the units and gives every flop and tie cell.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        if {$family eq "SEQ" && $vt eq "SLVT"} continue
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib]
    }
}
read_liberty $cell_libs

# The SRAM Liberty is in ns, so it comes after the partition views and last.
if {$level eq "palisade_tmu"} {
    set macro_libs [concat $views [list $lib_dir/fakeram_256x64.lib]]
} else {
    set macro_libs [list $lib_dir/fakeram7_64x256.lib]
}
read_liberty $macro_libs

# LAYOUT ESTIMATE
set lefs [concat [list $kit/lef/asap7_tech_1x_201209.lef] [glob $kit/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]]
foreach lib $macro_libs {
    set name [file rootname [file tail $lib]]
    if {[file exists $kit/lef/$name.lef]} { lappend lefs $kit/lef/$name.lef }
}
foreach view $views {
    lappend lefs {*}[glob -nocomplain [file dirname $view]/*.lef]
}
read_lef $lefs
flow_source $kit/setRC.tcl

# CELL CHOICE
# Small-drive cells follow the platform's bar. DFFHQNx1 is the only plain flop left,
# because layout swaps it for SDFHx1 after the floorplan. DFFASRHQNx1 stays for the
# reset synchronizers, which are left out of the chains for their asynchronous clear.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQN*
    DHL* DLL*
    *DFF*_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set files {}
foreach line [split [string trim [read [set channel [open $sources]]]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "//*" $line] && ![string match "#*" $line]} { lappend files $line }
}
close $channel

# A partition without a view is a black box with the ports of its RTL.
set boxes_left {}
foreach box $boxes {
    if {![llength [get_lib_cells -quiet */$box]]} { lappend boxes_left -blackbox $box }
}
read_rtl -top $level -ignore_assertions {*}$boxes_left $files

# REGISTERS
# The output FIFO is built of flops on purpose (about 5,000 bits), above the
# default memory limit.
set_memory_limit 8192
# Registers keep their names and polarity so that sign-off and the equivalence
# check can pair them; constant and equal ones stay too.
set_reset_inputs [expr {$level eq "palisade_tmu" ? {rst_n presetn} : {rst}}]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 8

# CONSTRAINTS
set ::env(TMU_MODE) func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Instantiated clock gates stay, also where their enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$level.v
write_register_record $out/$level.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_check_types -violators > $out/limits.txt

# THRESHOLD MIX
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    switch -glob -- $ref {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts other }
    }
}
set logic [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set report [open $out/vt.txt w]
foreach vt {LVT RVT SLVT} {
    puts $report [format "%-5s %8d %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($logic, 1)}]]
}
puts $report [format "%-5s %8d" macro [dict get $counts other]]
close $report
