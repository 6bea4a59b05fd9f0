# Timing model against flat timing

set corner $::env(VIEW_CORNER)
set side $::env(COMPARE_SIDE)
set flat_file $::env(COMPARE_FLAT)

set periods {clk_core 1250 clk_ingest 2500}
set arcs {
    {in_data[0] clk_ingest setup}
    {in_data[0] clk_ingest hold}
    {in_ready clk_ingest clk-to-out-max}
    {in_ready clk_ingest clk-to-out-min}
    {out_data[0] clk_core clk-to-out-max}
    {out_data[0] clk_core clk-to-out-min}
    {out_ready clk_core setup}
    {out_ready clk_core hold}
}

# Zero the port budgets, uncertainty and drivers, so that every slack gives the bare arc
proc bare_ports {} {
    foreach {clock period} $::periods {
        set_clock_uncertainty -setup 0 [get_clocks $clock]
        set_clock_uncertainty -hold 0 [get_clocks $clock]
    }
    foreach arc $::arcs {
        lassign $arc port clock kind
        if {[string match clk-to-out* $kind]} {
            set_output_delay 0 -clock $clock [get_ports $port]
        } else {
            set_input_delay 0 -clock $clock [get_ports $port]
        }
    }

    # Set a null driving cell, since OpenSTA has no command that removes one
    foreach port [all_inputs] {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    }
}

# Measure one arc from the slack of its worst path
proc arc_value {port clock kind} {
    set period [dict get $::periods $clock]
    switch $kind {
        setup {set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max]}
        hold {set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min]}
        clk-to-out-max {set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]}
        clk-to-out-min {set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay min]}
    }
    if {![llength $paths]} {
        error "model_compare: no $kind path at $port against $clock"
    }
    set slack [get_property [lindex $paths 0] slack]
    switch $kind {
        setup - clk-to-out-max {return [expr {$period - $slack}]}
        hold {return [expr {-$slack}]}
        clk-to-out-min {return $slack}
    }
}

if {$side eq "flat"} {
    source flow/scripts/setup.tcl
    set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "7_eco.odb"}]

    # Load the database and the stage's parasitics
    puts "model_compare: flat timing of $flow_dir/$view_db at the $corner corner"
    read_db $flow_dir/$view_db
    read_spef $flow_dir/[file rootname $view_db].spef
    report_parasitic_annotation

    # Read the sign-off form of the constraints as if before the tree, so that no port delay has a
    # reference pin, which OpenSTA could not replace. Propagate the clocks afterwards.
    set ::scan_free 0
    set ::clock_tree_built 0
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    bare_ports

    # Measure the arcs and keep their paths in the log
    set values {}
    foreach arc $arcs {
        lassign $arc port clock kind
        dict set values $port,$kind [arc_value $port $clock $kind]
        if {[string match clk-to-out* $kind]} {
            report_checks -from [get_clocks $clock] -to [get_ports $port] -path_delay [string map {clk-to-out- {}} $kind] \
                -format full_clock_expanded -digits 2
        } else {
            report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay [dict get {setup max hold min} $kind] \
                -format full_clock_expanded -digits 2
        }
    }

    # Measure them again without derates, which write_timing_model leaves out of the model
    unset_timing_derate
    set output [open $flat_file w]
    foreach arc $arcs {
        lassign $arc port clock kind
        set value [dict get $values $port,$kind]
        set underated [arc_value $port $clock $kind]
        puts "model_compare: flat $port $kind [format %.1f $value] ps, [format %.1f $underated] ps without derates"
        puts $output [list $port $kind $value $underated]
    }
    close $output
    exit
}

# Read the model
set model $::env(COMPARE_MODEL)
puts "model_compare: model $model at the $corner corner"
read_liberty $model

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
set top [file rootname $flat_file]_top.v
set file [open $top w]
puts $file "module model_top ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  themisto_ldp block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design model_top

# Propagate the clocks, which reach the model without wire. With ideal clocks OpenSTA takes the
# model's clock tree delay out of every arc, as it would before the tree of the integrating design.
create_clock -name clk_core -period [dict get $periods clk_core] [get_ports clk_core]
create_clock -name clk_ingest -period [dict get $periods clk_ingest] [get_ports clk_ingest]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
bare_ports

# Read the flat arcs
set file [open $flat_file]
set flat {}
set flat_underated {}
foreach line [split [string trim [read $file]] \n] {
    lassign $line port kind value underated
    dict set flat $port,$kind $value
    dict set flat_underated $port,$kind $underated
}
close $file

# Compare. The model may differ from flat timing by at most 5 ps, the hold margin that the ECO
# leaves on the block's paths, so that a model error cannot hide a hold violation that flat timing would show.
set limit 5.0
set passed 0
set failed 0
puts [format "%-12s %-15s %-6s %9s %9s %11s %15s" port arc corner "flat ps" "model ps" "difference" "flat, no derate"]
foreach arc $arcs {
    lassign $arc port clock kind
    set flat_value [dict get $flat $port,$kind]
    set model_value [arc_value $port $clock $kind]
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > $limit} {
        set verdict "beyond $limit ps"
        incr failed
    } else {
        set verdict ok
        incr passed
    }
    puts [format "%-12s %-15s %-6s %9.1f %9.1f %+11.1f %15.1f  %s" $port $kind $corner $flat_value $model_value $difference \
              [dict get $flat_underated $port,$kind] $verdict]
}
puts "model_compare: $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
