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
    test_mode {held at 0 in functional mode}
    scan_en {held at 0 in functional mode}
}

# Reset pins with their one output and the reason written into the model
set reset_reason "asynchronous, so no setup or hold arc. A falling pin reaches in_ready through the\
    asynchronous set of a reset synchronizer's second stage, and all other logic through clocked\
    flops. The flow bounds the path to in_ready with a maximum delay"
set resets [list rst_core_n [list in_ready $reset_reason] rst_ingest_n [list in_ready $reset_reason]]

# Load the database and the stage's parasitics
puts "boundary_model: reading $flow_dir/$view_db at the $view_corner corner"
read_db $flow_dir/$view_db
read_spef $flow_dir/$stem.spef
report_parasitic_annotation

# Read the sign-off form of the constraints as if before the tree, so that no port delay has a
# reference pin, then propagate the clocks through the routed tree. The preset and clear arcs of the
# flow stay on, since sign-off leaves them off and the reset pins' arcs run through them.
set ::scan_free 0
set ::clock_tree_built 0
set ::reset_arcs 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {!$::sta_preset_clear_arcs_enabled} {
    error "boundary_model: the constraints left the preset and clear arcs off"
}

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
set reset_ports [get_ports [dict keys $resets]]
set other_inputs {}
foreach port [all_inputs] {
    if {![dict exists $resets [get_full_name $port]]} {
        lappend other_inputs $port
    }
}
if {[llength [find_timing_paths -from $other_inputs -to [all_outputs] -unconstrained]]} {
    error "boundary_model: a combinational path from an input to an output needs a delay arc"
}

# Check each reset pin's paths to the outputs
dict for {name entry} $resets {
    set port [get_ports $name]
    set output_name [lindex $entry 0]
    set output [get_ports $output_name]
    set others {}
    foreach other [all_outputs] {
        if {[get_full_name $other] ne $output_name} {
            lappend others $other
        }
    }
    if {[llength [find_timing_paths -from $port -to $others -unconstrained]]} {
        error "boundary_model: $name reaches an output other than $output_name without a register"
    }
    if {[llength [find_timing_paths -fall_from $port -rise_to $output -unconstrained]]} {
        error "boundary_model: $name reaches $output_name with a rise for a fall"
    }

    # A rising pin releases the second stage's set, which leaves its output as it is. OpenSTA still
    # times the release through the cell's unconditional set arc, so a rising path is accepted only
    # where it passes a set pin and the output of the same flop.
    foreach path [find_timing_paths -rise_from $port -to $output -unconstrained \
                      -group_path_count 100 -endpoint_path_count 100] {
        set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        set released 0
        foreach pin [lrange $pins 0 end-1] next [lrange $pins 1 end] {
            if {[string match */SETN $pin] && $next eq [regsub {/SETN$} $pin /QN]} {
                set released 1
            }
        }
        if {!$released} {
            error "boundary_model: a rising $name reaches $output_name other than through a set release"
        }
    }
    if {![llength [find_timing_paths -fall_from $port -fall_to $output -unconstrained]]} {
        error "boundary_model: $name does not reach $output_name"
    }
}

# Time the reset pins as bare arcs. Their maximum delay and hold exceptions would otherwise set the
# slack of the output they reach and hide their early paths.
unset_path_exceptions -from $reset_ports
if {[llength [find_timing_paths -from $reset_ports -path_delay min_max]]} {
    error "boundary_model: the reset pins still have constrained paths after their exceptions were removed"
}

# Sort the signal ports by direction and find each one's clock from its worst paths, at both ends
# of each path, so that a port reached from another clock is refused
set inputs {}
set outputs {}
set related {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [dict exists $untimed $name] || [dict exists $resets $name]} {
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
        foreach end {startpoint_clock endpoint_clock} {
            set clock [get_property $path $end]
            lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
        }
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
    dict for {name entry} $resets {
        puts $file [list reset $name {*}$entry]
    }
}

# Record the capacitance that each input presents, pins and wire, in fF
if {$first_session} {
    foreach name [concat $clock_ports $inputs [dict keys $untimed] [dict keys $resets]] {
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

# Measure each reset arc at this load and each data slew, with the clocks at their first slew. The
# output transition is that of the port, which OpenSTA keeps for the worst of all arcs to it.
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]
foreach data_slew $data_slews {
    puts "boundary_model: reset slew $data_slew ps"
    set_input_transition $data_slew $reset_ports
    check_slew [lindex [dict keys $resets] 0] $data_slew
    dict for {name entry} $resets {
        set output [lindex $entry 0]
        set delays {}
        foreach side {max min} {
            set path [find_timing_paths -fall_from [get_ports $name] -fall_to [get_ports $output] \
                          -path_delay $side -unconstrained]
            if {![llength $path]} {
                error "boundary_model: $name has no $side path to $output at $data_slew ps"
            }
            lappend delays [get_property [lindex [get_property $path points] end] arrival]
        }
        set port [get_ports $output]
        puts $file [list reset_delay $name $output $data_slew $load {*}$delays \
                        [get_property $port slew_max_fall] [get_property $port slew_min_fall]]
    }
}
close $file
puts "boundary_model: wrote $output_file"
