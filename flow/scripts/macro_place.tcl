# Macro placement by region

source flow/scripts/setup.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Find the macros by master and by hierarchical name
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc index_of {inst word} {
    if {![regexp "${word}\\D*?(\\d+)" [$inst getName] -> index]} {
        error "no $word index in [$inst getName]"
    }
    return $index
}

set fifos [macros_of fakeregfile_64x64]
set poses [macros_of fakeram7_64x256]
set banks [macros_of fakeram7_128x64 *u_depth*]
set calibs [macros_of fakeram7_128x64 *u_lane*]
set lanes [llength $calibs]
set all_macros [concat $fifos $poses $banks $calibs]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $all_macros} {
        error "macro [$inst getName] of [[$inst getMaster] getName] belongs to no region"
    }
}
if {[llength $fifos] != 2 || [llength $poses] != 1 || [llength $banks] != 16 || $lanes < 1} {
    error "expected 2 FIFO register files, 1 pose RAM, 16 banks and the lanes' RAMs, found\
        [llength $fifos], [llength $poses], [llength $banks] and $lanes"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex $fifos 0]] fifo_w fifo_h
lassign [size_of [lindex $poses 0]] pose_w pose_h
lassign [size_of [lindex $banks 0]] bank_w bank_h

# Snap a lower-left corner onto the row and site grid
proc snap_x {x} { return [expr {$::core_x0 + round(($x - $::core_x0) / 0.054) * 0.054}] }
proc snap_y {y} { return [expr {$::core_y0 + floor(($y - $::core_y0) / 0.27 + 1e-6) * 0.27}] }

proc put {inst x y orient} {
    set x [snap_x $x]
    set y [snap_y $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-8s %6.2f %6.2f to %6.2f %6.2f  %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}

# Region bounds, from the macro sizes
set halo 2.0
set fifo_inset 10.0
set decoder_width 12.0
set escape_width 12.0
set east_strip 8.0
set channel 16.0
set back_gap 1.08
set bank_gap 1.08

set west_x1 [expr {$core_x0 + $fifo_inset + $fifo_w + $decoder_width + $pose_w}]
set array_w [expr {4 * $bank_w + 2 * $channel + $back_gap}]
set array_h [expr {4 * $bank_h + 3 * $bank_gap}]
set array_x1 [expr {$core_x1 - $east_strip}]
set array_x0 [expr {$array_x1 - $array_w}]
set array_y0 [snap_y [expr {$core_y0 + ($core_height - $array_h) / 2}]]
set array_y1 [expr {$array_y0 + $array_h}]
set middle_x0 $west_x1
set middle_x1 $array_x0
if {$middle_x1 - $middle_x0 < $escape_width + $bank_w + 2 * $halo} {
    error [format "the middle region (%.1f to %.1f um) cannot hold the lanes' RAMs" $middle_x0 $middle_x1]
}

puts "Regions"
puts [format "  west    %6.2f to %6.2f um: ingest FIFO, decoder, pose history" $core_x0 $west_x1]
puts [format "  middle  %6.2f to %6.2f um: transform, %d lanes" $middle_x0 $middle_x1 $lanes]
puts [format "  east    %6.2f to %6.2f um: z-buffer array %.2f x %.2f um at y %.2f to %.2f" \
    $array_x0 $core_x1 $array_w $array_h $array_y0 $array_y1]

puts "Macros"

# Ingest FIFO register files about 10 um inside the west edge, pins facing east, either side of the middle
set centre_y [expr {$core_y0 + $core_height / 2}]
foreach inst $fifos {
    if {[string match *_lo* [$inst getName]]} {
        put $inst [expr {$core_x0 + $fifo_inset}] [expr {$centre_y - $halo - $fifo_h}] MY
    } else {
        put $inst [expr {$core_x0 + $fifo_inset}] [expr {$centre_y + $halo}] MY
    }
}

# Pose history RAM in the north half of the west region, pins facing east
put [lindex $poses 0] [expr {$west_x1 - $pose_w}] [expr {$core_y1 - $pose_h}] MY

# Calibration RAMs on the west side of their lanes, stacked north to south, pins facing the lane
set band [expr {$core_height / $lanes}]
foreach inst $calibs {
    set lane [index_of $inst lane]
    set y [expr {$core_y1 - ($lane + 0.5) * $band - $bank_h / 2}]
    put $inst [expr {$middle_x0 + $escape_width}] $y MY
}

# Z-buffer array: four columns of four banks. Columns 1 and 3 are mirrored so that each camera's
# two banks face each other across a channel.
set column_x [list $array_x0 \
    [expr {$array_x0 + $bank_w + $channel}] \
    [expr {$array_x0 + 2 * $bank_w + $channel + $back_gap}] \
    [expr {$array_x0 + 3 * $bank_w + 2 * $channel + $back_gap}]]
foreach inst $banks {
    set camera [index_of $inst depth]
    set bank [index_of $inst bank]
    set pair [expr {$camera / 4}]
    set row [expr {$camera % 4}]
    set column [expr {2 * $pair + $bank}]
    set y [expr {$array_y1 - ($row + 1) * $bank_h - $row * $bank_gap}]
    put $inst [lindex $column_x $column] $y [expr {$bank == 0 ? "MY" : "R0"}]
}

# Keep the placer out of the channel mouths, where the crossbar enters from north and south
set mouth 3.0
foreach pair {0 1} {
    set x0 [expr {[lindex $column_x [expr {2 * $pair}]] + $bank_w}]
    set x1 [lindex $column_x [expr {2 * $pair + 1}]]
    foreach edge [list $array_y0 $array_y1] {
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($edge - $mouth) * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round(($edge + $mouth) * $dbu)}]]
        $blockage setSoft
    }
}

# Cut the rows around every macro, and add taps and end caps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Record the regions for the density report
set handle [open $flow_dir/regions.tcl w]
puts $handle "set regions {"
puts $handle "    west {$core_x0 $core_y0 $west_x1 $core_y1}"
puts $handle "    middle {$middle_x0 $core_y0 $middle_x1 $core_y1}"
puts $handle "    east_north {$array_x0 $array_y1 $core_x1 $core_y1}"
puts $handle "    east_south {$array_x0 $core_y0 $core_x1 $array_y0}"
foreach pair {0 1} {
    set x0 [expr {[lindex $column_x [expr {2 * $pair}]] + $bank_w}]
    set x1 [lindex $column_x [expr {2 * $pair + 1}]]
    puts $handle "    channel_$pair {$x0 $array_y0 $x1 $array_y1}"
    puts $handle "    mouth_${pair}_north {$x0 [expr {$array_y1 - $mouth}] $x1 [expr {$array_y1 + $mouth}]}"
    puts $handle "    mouth_${pair}_south {$x0 [expr {$array_y0 - $mouth}] $x1 [expr {$array_y0 + $mouth}]}"
}
puts $handle "}"
close $handle

save_stage 2_2_macros.odb
