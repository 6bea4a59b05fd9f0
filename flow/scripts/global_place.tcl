# Timing-driven global placement

source flow/scripts/setup.tcl
load_stage 2_4_scan.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Report each region's density: cell area over the free row area inside it
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/regions.txt w]
puts $report [format "%-16s %10s %10s %8s" region free_um2 cells_um2 density]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach row [$block getRows] {
        set rect [$row getBBox]
        set free [expr {$free + [overlap $x0 $y0 $x1 $y1 {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set rect [$inst getBBox]
        set used [expr {$used + [overlap $x0 $y0 $x1 $y1 {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]]}]
    }
    puts $report [format "%-16s %10.1f %10.1f %7.1f%%" $name $free $used [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}
close $report
puts [exec cat $flow_dir/reports/regions.txt]

# Report setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
foreach clock {clk_core clk_ingest} {
    report_checks -path_delay max -group_path_count 1 -format end -to [all_registers -clock $clock -edge_triggered] -corner slow
}

save_stage 3_1_global_place.odb
