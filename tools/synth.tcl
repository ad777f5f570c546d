set top ""
set out_dir ""
set sdc_file ""
set threads 1
set blackboxes {}
set libs {}
set lefs {}
set rtl_files {}
foreach {option value} $argv {
    switch -- $option {
        -top { set top $value }
        -out { set out_dir $value }
        -sdc { set sdc_file $value }
        -threads { set threads $value }
        -blackbox { lappend blackboxes $value }
        -lib { lappend libs $value }
        -lef { lappend lefs $value }
        -rtl { lappend rtl_files $value }
        default { error "synth.tcl: unknown option $option" }
    }
}
set_thread_count $threads

# LIBRARIES
read_liberty $libs
read_lef $lefs

# CELLS
# Scan flops replace the plain ones in layout, and DFFHQx4 has no scan twin. Clock gates stay as the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# REGISTERS
# Registers keep their names, polarity and constant or equal copies, so that each pairs with its RTL register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# MACROS
# Every SRAM and hardened block stays, read or not, because the floorplan places each of them.
set_design_rules -keep_macros

# DESIGN
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# SYNTHESIS
# Synthesis spends every spare ps on area, so it aims 5% past the layout's derate to leave the layout some room.
set_layout_estimate -figures {derate 0.05}
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set vt_count [dict create RVT 0 LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr vt_count SLVT }
        {_ASAP7_75t_L$} { dict incr vt_count LVT }
        {_ASAP7_75t_R$} { dict incr vt_count RVT }
        default { dict incr vt_count other }
    }
}
set standard [expr {[dict get $vt_count RVT] + [dict get $vt_count LVT] + [dict get $vt_count SLVT]}]
set report [open $out_dir/vt.rpt w]
foreach vt {RVT LVT SLVT} {
    puts $report [format "%-6s %7d %6.2f%%" $vt [dict get $vt_count $vt] [expr {100.0 * [dict get $vt_count $vt] / max(1, $standard)}]]
}
puts $report [format "%-6s %7d" cells $standard]
puts $report [format "%-6s %7d" macros [dict get $vt_count other]]
close $report
