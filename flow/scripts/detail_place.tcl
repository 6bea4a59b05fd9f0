# Detailed placement and a congestion look

source flow/scripts/setup.tcl
load_stage 3_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_ingest} {
    report_checks -path_delay max -group_path_count 1 -format end -to [all_registers -clock $clock -edge_triggered] -corner slow
}
save_stage 3_4_place.odb

# Route globally, on this session's copy only, to look at the channel mouths
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete -force $flow_dir/reports/congestion.rpt
file mkdir $flow_dir/reports
global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $flow_dir/reports/congestion.rpt

# Sum the overflow of the congested gcells that fall in each mouth and channel
source $flow_dir/regions.tcl
set markers {}
if {[file exists $flow_dir/reports/congestion.rpt]} {
    set handle [open $flow_dir/reports/congestion.rpt]
    set text [read $handle]
    close $handle
    set pattern {overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    foreach {- overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        lappend markers [list $overflow $x0 $y0 $x1 $y1]
    }
}
set report [open $flow_dir/reports/mouths.txt w]
set total 0
foreach marker $markers {
    incr total [lindex $marker 0]
}
puts $report "block: [llength $markers] congested gcells, overflow $total"
foreach {name box} $regions {
    if {![string match mouth* $name] && ![string match channel* $name]} continue
    lassign $box x0 y0 x1 y1
    set count 0
    set overflow 0
    foreach marker $markers {
        lassign $marker amount mx0 my0 mx1 my1
        if {$mx1 > $x0 && $mx0 < $x1 && $my1 > $y0 && $my0 < $y1} {
            incr count
            incr overflow $amount
        }
    }
    puts $report [format "%-16s %4d congested gcells, overflow %d" $name $count $overflow]
}
close $report
puts [exec cat $flow_dir/reports/mouths.txt]
