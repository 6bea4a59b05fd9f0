# Synthesis report

source flow/scripts/setup.tcl
read_verilog $flow_dir/1_synth.v
link_design themisto_ldp

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flops 0
set buffers 0
set macros 0
set macro_area 0.0
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    set name [$master getName]
    if {[string match DFF* $name]} {
        incr flops
    }
    if {[string match BUF* $name]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
        dict incr by_vt $vt
    }
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/synth.txt w]
puts $report [format "synthesis: %d cells (%d flops, %d buffers), %.1f um2 of cells, %d macros of %.1f um2" \
    $cells $flops $buffers $area $macros $macro_area]
puts $report [format "synthesis: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
    {*}[lmap vt {L R SL} {expr {100.0 * [dict get $by_vt $vt] / $cells}}]]
close $report
