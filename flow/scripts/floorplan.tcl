# Outline, rows and pins

source flow/scripts/setup.tcl

read_verilog $flow_dir/1_synth.v
link_design themisto_ldp
read_sdc $sdc_file
set_flow_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Count every flop at its scan twin's area, since the swap comes after the outline is fixed
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}

# Derive the outline from the starting utilization and aspect, as a check only
set utilization 0.56
set aspect 1.5
set margin 2.16
set core_area [expr {($scan_area + $macro_area) / $utilization}]
set derived_height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set derived_height [expr {ceil($derived_height / 0.54) * 0.54}]

# Use the outline frozen with the RTL. A new synthesis can derive a height one row pair off, so the
# derivation above is printed beside it and never used.
set die_width 257.58
set die_height 171.72
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set real_utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]

puts "Outline"
puts [format "  standard cells          %9.1f um2 (%d instances, %d flops)" $cell_area [expr {[llength [$block getInsts]]}] $flops]
puts [format "  at scan flop size       %9.1f um2 (+%.1f for the scan swap)" $scan_area [expr {$scan_area - $cell_area}]]
puts [format "  macros                  %9.1f um2" $macro_area]
puts [format "  core at %.0f%%           %9.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  derived die             %.3f x %.3f um (not used)" [expr {$aspect * $derived_height}] $derived_height]
puts [format "  frozen die              %.3f x %.3f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  core                    %.3f x %.3f um, margin %.2f um" $core_width $core_height $margin]
puts [format "  utilization with scan   %.2f%%" [expr {100 * $real_utilization}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place a group of pins on one edge, centred on a point, on the layer's tracks
proc place_edge {names edge centre pitch} {
    set die [ord::get_die_area]
    lassign $die x0 y0 x1 y1
    if {$edge in {west east}} {
        set layer M4
        set offset 0.012
        set track 0.048
        set size {0.2 0.024}
        set x [expr {$edge eq "west" ? $x0 : $x1}]
    } else {
        set layer M5
        set offset 0.012
        set track 0.048
        set size {0.024 0.2}
        set y [expr {$edge eq "south" ? $y0 : $y1}]
    }
    set count [llength $names]
    set step [expr {round($pitch / $track)}]
    set first [expr {round(($centre - $offset) / $track) - $step * ($count - 1) / 2}]
    set index 0
    foreach name $names {
        set position [expr {$offset + ($first + $step * $index) * $track}]
        if {$edge in {west east}} {
            place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size $size -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $position $y] -pin_size $size -force_to_die_boundary
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ingest stream on the west edge
set middle [expr {$die_height / 2}]
place_edge [concat in_valid [bus in_data 128] in_ready] west $middle 0.384

# Band stream on the east edge
place_edge [concat out_valid out_last [bus out_data 128] out_ready] east $middle 0.384

# Clocks at the centre of the south edge, then resets, scan and status outward
set centre [expr {$die_width / 2}]
place_edge clk_ingest south [expr {$centre - 1.0}] 0.48
place_edge clk_core south [expr {$centre + 1.0}] 0.48
place_edge rst_ingest_n south [expr {$centre - 3.0}] 0.48
place_edge rst_core_n south [expr {$centre + 3.0}] 0.48
set scan_pins [list scan_en test_mode]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge [lreverse $scan_pins] south [expr {$centre - 4.5 - 0.48 * [llength $scan_pins] / 2}] 0.48
set status_pins [concat status_busy status_error status_fallback status_drop [bus status_point_drops 16]]
place_edge $status_pins south [expr {$centre + 4.5 + 0.48 * [llength $status_pins] / 2}] 0.48

save_stage 2_1_floorplan.odb
