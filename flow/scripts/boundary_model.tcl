# Boundary timing model measurements

set view_corner $::env(VIEW_CORNER)
source flow/scripts/setup.tcl

set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "7_eco.odb"}]
set stem [file rootname $view_db]
set output_file $::env(MODEL_TABLE)
set load $::env(MODEL_LOAD)
set first_session $::env(MODEL_FIRST)

# Characterization grid in ps and fF. The slews and loads span what an integrating design drives
# and hangs on the ports, and their last points become the pins' limits in the model. Each load
# has a session of its own, because OpenSTA keeps a net's reduced parasitics once it has timed the
# net and so misses a later change of the port load.
set clock_slews {10 30 60 120}
set data_slews {5 20 50 120 250}
set loads {1 4 8 16 32 64 128}
if {$load ni $loads} {
    error "boundary_model: load $load fF is not on the grid {$loads}"
}

# Ports without arcs, with the reason written into the model
set untimed {
    rst_core_n {asynchronous reset, bounded by a maximum delay to its synchronizer}
    rst_ingest_n {asynchronous reset, bounded by a maximum delay to its synchronizer}
    test_mode {held at 0 in functional mode}
    scan_en {held at 0 in functional mode}
}

# Load the database and the stage's parasitics
puts "boundary_model: reading $flow_dir/$view_db at the $view_corner corner"
read_db $flow_dir/$view_db
read_spef $flow_dir/$stem.spef
report_parasitic_annotation

# Read the sign-off form of the constraints as if before the tree, so that no port delay has a
# reference pin, then propagate the clocks through the routed tree
set ::scan_free 0
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Measure bare arcs, with every port delay at 0 against the clock edge at the clock port
set clock_ports {}
set periods {}
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    dict set periods [get_name $clock] [get_property $clock period]
}

# Clear the driving cells, since the integrating design times its own drivers. OpenSTA has no
# command that removes one, so a null cell is set instead.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Set the load and the first slews before the first timing
set_load $load [all_outputs]
set_input_transition [lindex $data_slews 0] [all_inputs]
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]

# Reject a design that this model form cannot describe
if {[llength [all_registers -fall_clock [all_clocks]]]} {
    error "boundary_model: registers on a falling clock edge need falling-edge arcs"
}
if {[llength [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained]]} {
    error "boundary_model: a combinational path from an input to an output needs a delay arc"
}

# Sort the signal ports by direction and find each one's clock from its worst paths
set inputs {}
set outputs {}
set related {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [dict exists $untimed $name]} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max]
    } else {
        set paths [find_timing_paths -to $port -path_delay min_max]
    }
    set clocks {}
    foreach path $paths {
        lappend clocks [get_name [get_property $path endpoint_clock]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "boundary_model: $name has paths on clocks {$clocks}, one clock expected"
    }
    dict set related $name [lindex $clocks 0]
    if {$direction eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}
puts "boundary_model: [llength $inputs] inputs and [llength $outputs] outputs with arcs"

# Set every port delay to 0 against its own clock
foreach name $inputs {
    set_input_delay 0 -clock [dict get $related $name] [get_ports $name]
}
foreach name $outputs {
    set_output_delay 0 -clock [dict get $related $name] [get_ports $name]
}

set file [open $output_file w]
if {$first_session} {
    puts $file [list corner $view_corner]
    puts $file [list source $flow_dir/$view_db $flow_dir/$stem.spef $sdc_file]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    puts $file [list die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    puts $file [list clock_slews {*}$clock_slews]
    puts $file [list data_slews {*}$data_slews]
    puts $file [list loads {*}$loads]
    dict for {clock period} $periods {
        puts $file [list clock $clock [get_full_name [get_property [get_clocks $clock] sources]] $period]
    }
    foreach name $inputs {
        puts $file [list input $name [dict get $related $name]]
    }
    foreach name $outputs {
        puts $file [list output $name [dict get $related $name]]
    }
    dict for {name reason} $untimed {
        puts $file [list untimed $name $reason]
    }
}

# Record the capacitance that each input presents, pins and wire, in fF
if {$first_session} {
    foreach name [concat $clock_ports $inputs [dict keys $untimed]] {
        set capacitance [[get_nets $name] capacitance [sta::cmd_scene] max]
        puts $file [list capacitance $name [expr {$capacitance * 1e15}]]
    }
}

# Read a port's slack, and fail on a port that lost its paths
proc port_slack {name property} {
    set slack [get_property [get_ports $name] $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "boundary_model: $name has no $property at this grid point"
    }
    return $slack
}

# Check that a port's slew is the one set, with no driving cell in the way
proc check_slew {name slew} {
    set actual [get_property [get_ports $name] slew_max_rise]
    if {abs($actual - $slew) > 0.01} {
        error "boundary_model: $name has a slew of $actual ps where $slew ps was set"
    }
}

# Measure every arc at this load and each point of the slew grid
foreach clock_slew $clock_slews {
    puts "boundary_model: clock slew $clock_slew ps"
    set_input_transition $clock_slew [get_ports $clock_ports]
    check_slew [lindex $clock_ports 0] $clock_slew

    # Clock to output, early and late, with the output slews
    foreach name $outputs {
        set period [dict get $periods [dict get $related $name]]
        set port [get_ports $name]
        puts $file [list delay $name $clock_slew $load \
                        [expr {$period - [port_slack $name slack_max_rise]}] \
                        [expr {$period - [port_slack $name slack_max_fall]}] \
                        [port_slack $name slack_min_rise] \
                        [port_slack $name slack_min_fall] \
                        [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
                        [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
    }
    if {!$first_session} {
        continue
    }

    # Insertion to the register clock pins as each clock's mean early and late latency
    foreach clock [all_clocks] {
        set properties {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall}
        set edges [lmap edge {rise fall rise fall} {sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]}]
        set sums {0 0 0 0}
        set pins [all_registers -clock $clock -clock_pins]
        foreach pin $pins {
            set sums [lmap sum $sums property $properties {expr {$sum + [get_property $pin $property]}}]
        }
        puts $file [list insertion [get_name $clock] $clock_slew [llength $pins] \
                        {*}[lmap sum $sums edge $edges {expr {$sum / [llength $pins] - $edge}}]]
    }

    # Setup and hold at each input, for a rising and a falling input
    foreach data_slew $data_slews {
        set_input_transition $data_slew [get_ports $inputs]
        check_slew [lindex $inputs 0] $data_slew
        foreach name $inputs {
            set period [dict get $periods [dict get $related $name]]
            puts $file [list check $name $clock_slew $data_slew \
                            [expr {$period - [port_slack $name slack_max_rise]}] \
                            [expr {$period - [port_slack $name slack_max_fall]}] \
                            [expr {-[port_slack $name slack_min_rise]}] \
                            [expr {-[port_slack $name slack_min_fall]}]]
        }
    }
}
close $file
puts "boundary_model: wrote $output_file"
