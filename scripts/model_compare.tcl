# Boundary model against flat timing

set corner $::env(VIEW_CORNER)
set side $::env(COMPARE_SIDE)
set slew $::env(COMPARE_SLEW)
set loads $::env(COMPARE_LOADS)

# Reset pins and the output each reaches
set resets {rst_core_n in_ready rst_ingest_n in_ready}

# Measure one port's arcs from the slack of its worst path for each edge
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc input_arcs {name period} {
    set values {}
    foreach edge {rise fall} {
        set setup [worst_slack -${edge}_from [get_ports $name] -path_delay max]
        set hold [worst_slack -${edge}_from [get_ports $name] -path_delay min]
        if {$setup eq "" || $hold eq ""} {
            error "model_compare: $name has no path for a $edge input"
        }
        lappend values [list setup $edge [expr {$period - $setup}]] [list hold $edge [expr {-$hold}]]
    }
    return $values
}

# Measure a reset pin's arc from the arrival of its falling path at the output, late and early
proc reset_arcs {name output} {
    set values {}
    foreach side {late early} path_delay {max min} {
        set paths [find_timing_paths -fall_from [get_ports $name] -fall_to [get_ports $output] \
                       -path_delay $path_delay -unconstrained]
        if {![llength $paths]} {
            error "model_compare: $name has no $side path to $output"
        }
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        lappend values [list "reset to output, $side" fall $arrival]
    }
    return $values
}

proc output_arcs {name period} {
    set values {}
    set port [get_ports $name]
    foreach edge {rise fall} {
        set late [worst_slack -${edge}_to $port -path_delay max]
        set early [worst_slack -${edge}_to $port -path_delay min]
        if {$late eq "" || $early eq ""} {
            error "model_compare: $name has no path for a $edge output"
        }
        lappend values [list "clock to output, late" $edge [expr {$period - $late}]] \
            [list "clock to output, early" $edge $early] \
            [list "output transition, late" $edge [get_property $port slew_max_$edge]] \
            [list "output transition, early" $edge [get_property $port slew_min_$edge]]
    }
    return $values
}

# Set the port delays to 0 against the clock edge at each clock port, and clear the uncertainty
proc bare_ports {related} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }
    dict for {name clock} $related {
        if {[get_property [get_ports $name] direction] eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock [get_ports $name]
        }
    }
}

# Flat timing, one load to a session
if {$side eq "flat"} {
    source flow/scripts/setup.tcl
    set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "7_eco.odb"}]
    set load [lindex $loads 0]
    puts "model_compare: flat timing of $flow_dir/$view_db at the $corner corner, $slew ps slews, $load fF loads"
    read_db $flow_dir/$view_db
    read_spef $flow_dir/[file rootname $view_db].spef

    # Read the sign-off form of the constraints as if before the tree, so that no port delay has a
    # reference pin, and propagate the clocks through the routed tree. Keep the flow's preset and
    # clear arcs, which carry the reset pins' arcs.
    set ::scan_free 0
    set ::clock_tree_built 0
    set ::reset_arcs 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    if {!$::sta_preset_clear_arcs_enabled} {
        error "model_compare: the constraints left the preset and clear arcs off"
    }

    # Set every slew and load before the first timing, since OpenSTA does not recompute a net's
    # reduced parasitics for a later change of its port load
    foreach port [all_inputs] {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    }
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]

    # Time the reset pins as bare arcs, as the models do
    unset_path_exceptions -from [get_ports [dict keys $resets]]

    # Find the clock of every signal port from its worst path. The mode pins, which are held by case
    # analysis, have no arc.
    set untimed {test_mode scan_en}
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set related {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $untimed || $name in $clock_ports || [dict exists $resets $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port]
        } else {
            set paths [find_timing_paths -to $port]
        }
        if {![llength $paths]} {
            error "model_compare: signal port $name has no timed path"
        }
        dict set related $name [get_name [get_property [lindex $paths 0] endpoint_clock]]
    }
    bare_ports $related

    set flat_file $::env(COMPARE_FLAT)
    set output [open $flat_file w]
    dict for {name clock} $related {
        puts $output [list port $name $clock]
    }
    dict for {name clock} $related {
        set period [get_property [get_clocks $clock] period]
        if {[get_property [get_ports $name] direction] eq "input"} {
            if {$::env(COMPARE_CHECKS)} {
                foreach arc [input_arcs $name $period] {
                    puts $output [list $name $load {*}$arc]
                }
            }
        } else {
            foreach arc [output_arcs $name $period] {
                puts $output [list $name $load {*}$arc]
            }
        }
    }
    dict for {name output_name} $resets {
        foreach arc [reset_arcs $name $output_name] {
            puts $output [list $name $load {*}$arc]
        }
    }
    close $output
    puts "model_compare: wrote $flat_file"
    exit
}

# Read the late and early models
set late $::env(COMPARE_LATE)
set early $::env(COMPARE_EARLY)
puts "model_compare: $late and $early against flat timing at the $corner corner, $slew ps slews"
read_liberty -max $late
read_liberty -min $early

# Write a top with one instance of the model
set buses {}
set directions {}
foreach pin [get_lib_pins */themisto_ldp/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    } else {
        dict set directions $name [get_property $pin direction]
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $buses $name]} {
        set bits [dict get $buses $name]
        set range " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    }
    lappend declarations "  $direction$range $name;"
    lappend connections ".$name\($name\)"
}
set top $::env(COMPARE_TOP)
set file [open $top w]
puts $file "module model_top ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  themisto_ldp block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design model_top

# Read the flat arcs
set flat {}
set related {}
foreach flat_file $::env(COMPARE_FLAT_FILES) {
    set file [open $flat_file]
    foreach line [split [string trim [read $file]] \n] {
        if {[lindex $line 0] eq "port"} {
            dict set related [lindex $line 1] [lindex $line 2]
            continue
        }
        lassign $line name load kind edge value
        dict set flat $name,$load,$kind,$edge $value
    }
    close $file
}

# Time the model with propagated clocks, which reach it through no wire
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ingest -period 2500 [get_ports clk_ingest]
set_propagated_clock [all_clocks]
bare_ports $related
set_input_transition $slew [all_inputs]

# Derate the top as an integrating design would, and set the block back to 1 as the integration
# note asks, since its on-chip variation is inside the arcs
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -cell_check
set_timing_derate -late 1.05 -cell_check
foreach type {cell_delay cell_check} {
    set_timing_derate -early 1.0 -$type [get_cells block]
    set_timing_derate -late 1.0 -$type [get_cells block]
}

# Compare every arc at every load. The limit is the hold margin that the ECO leaves on the block's
# paths, so that a model error cannot hide a hold miss that flat timing would show.
set limit 5.0
set compared 0
set failed 0
set worst {}
foreach load $loads {
    set_load $load [all_outputs]
    set measured {}
    dict for {name clock} $related {
        set period [get_property [get_clocks $clock] period]
        if {[get_property [get_ports $name] direction] eq "input"} {
            if {$load != [lindex $loads 0]} {
                continue
            }
            dict set measured $name [input_arcs $name $period]
        } else {
            dict set measured $name [output_arcs $name $period]
        }
    }
    dict for {name output} $resets {
        dict set measured $name [reset_arcs $name $output]
    }
    dict for {name arcs} $measured {
        foreach arc $arcs {
            lassign $arc kind edge model
            set key $name,$load,$kind,$edge
            if {![dict exists $flat $key]} {
                error "model_compare: flat timing has no $kind arc for a $edge at $name, $load fF"
            }
            set difference [expr {$model - [dict get $flat $key]}]
            incr compared
            if {abs($difference) > $limit} {
                incr failed
            }
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference $name $edge $load [dict get $flat $key] $model]
            }
        }
    }
}

# Print the worst arc of each class
puts [format "%-26s %-22s %-5s %6s %9s %9s %10s" class port edge "fF" "flat ps" "model ps" "difference"]
dict for {kind entry} $worst {
    lassign $entry difference name edge load flat_value model_value
    puts [format "%-26s %-22s %-5s %6s %9.1f %9.1f %+10.1f  %s" $kind $name $edge $load $flat_value $model_value \
              $difference [expr {abs($difference) > $limit ? "beyond $limit ps" : "ok"}]]
}
puts "model_compare: $corner corner, $slew ps slews: $compared arcs compared, $failed beyond $limit ps"
exit [expr {$failed > 0}]
