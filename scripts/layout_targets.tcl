# Routed layout targets
#
# openroad -no_init -exit scripts/layout_targets.tcl   (FLOW_DIR, TARGET_DB = 7_eco.odb)

set ::env(VIEW_CORNER) slow
source flow/scripts/setup.tcl
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "7_eco.odb"}]
if {![file exists $flow_dir/$database]} {
    puts "FAIL $flow_dir/$database is missing"
    exit 1
}
set ::scan_free 0
load_stage $database 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# Count logic cells by threshold voltage, leaving out fill, decap and macros
set counts {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        puts "FAIL cell $name has no threshold voltage flavor"
        incr failures
        continue
    }
    dict incr counts $flavor
    set cell_area [expr {$cell_area + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells: %d logic cells, LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL]]
expect {$slvt <= 35.0} [format "SLVT share %.1f%% of cells (at most 35%%)" $slvt]

# Report the routed utilization, which must leave room for an ECO
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
expect {$utilization <= 70.0} [format "routed utilization %.1f%% (at most 70%%)" $utilization]

# Measure the clock insertion delay to the registers at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
foreach {clock budget} {clk_core 500 clk_ingest 250} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        puts "FAIL $clock reaches no register"
        incr failures
        continue
    }
    set times [lmap {pin corners} $pins {expr {[dict get $corners slow] * 1e12}}]
    set mean [expr {[dict get $means slow] * 1e12}]
    expect {$mean <= $budget} [format "%s insertion at the slow corner: mean %.0f ps over %d registers, %.0f to %.0f ps (mean at most %d ps)" \
        $clock $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $budget]
}

if {$failures} {
    puts "layout targets: $failures failed"
    exit 1
}
puts "layout targets: passed"
