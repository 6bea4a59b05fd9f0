# Hand-off views

set view_corner $::env(VIEW_CORNER)
source flow/scripts/setup.tcl

set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "7_eco.odb"}]
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set stem [file rootname $view_db]
set view_dir $flow_dir/views
file mkdir $view_dir

# Prefix a text view with comment lines, below the first lines that its format wants on top
proc add_header {source target mark lines {keep 0}} {
    set input [open $source]
    set output [open $target.part w]
    for {set line 0} {$line < $keep} {incr line} {
        puts $output [gets $input]
    }
    foreach line $lines {
        puts $output "$mark $line"
    }
    fcopy $input $output
    close $input
    close $output
    file rename -force $target.part $target
}

set corner_line "themisto_ldp, $view_corner corner, from $flow_dir/$view_db with $flow_dir/$stem.spef by flow/scripts/views.tcl"

# Load the database and the stage's parasitics
puts "views: reading $flow_dir/$view_db for the $view_mode mode at the $view_corner corner"
read_db $flow_dir/$view_db
read_spef $flow_dir/$stem.spef
set ::clock_tree_built 1

# Write the shift constraints alone. This OpenROAD crashes in delay calculation when a second mode
# and scene read them in the functional session, so the shift mode has a session of its own.
if {$view_mode eq "shift"} {
    read_sdc flow/constraints/shift.sdc
    write_sdc -no_timestamp $view_dir/themisto_ldp_shift_$view_corner.sdc
    add_header $view_dir/themisto_ldp_shift_$view_corner.sdc $view_dir/themisto_ldp_shift_$view_corner.sdc # \
        [list "Scan shift mode, $corner_line" \
             "The port delays refer to the registers nearest the mean clock arrival at this corner."]
    puts "views: wrote the $view_corner shift constraints of $view_db to $view_dir"
    exit
}

# Read the sign-off form of the functional constraints after the parasitics, as sign-off does,
# because the port budgets take their reference registers from the routed clock arrival
set ::scan_free 0
read_sdc $sdc_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the functional constraints
write_sdc -no_timestamp $view_dir/themisto_ldp_func_$view_corner.sdc
add_header $view_dir/themisto_ldp_func_$view_corner.sdc $view_dir/themisto_ldp_func_$view_corner.sdc # \
    [list "Functional mode with scan_en at 0, $corner_line" \
         "The port delays refer to the registers nearest the mean clock arrival at this corner."]

# Copy the stage's parasitics. The kit has one extraction corner, so the slow and fast files carry the same RC.
add_header $flow_dir/$stem.spef $view_dir/themisto_ldp_$view_corner.spef // \
    [list "Parasitics for the $view_corner corner of themisto_ldp, copied from $flow_dir/$stem.spef" \
         "One extraction with rcx_patterns.rules, the only rule set of the kit, serves both corners."] 1

# Write the corner-free views once
if {$view_corner eq "slow"} {
    set origin "from $flow_dir/$view_db by flow/scripts/views.tcl"
    write_abstract_lef -bloat_occupied_layers $view_dir/themisto_ldp.lef
    add_header $view_dir/themisto_ldp.lef $view_dir/themisto_ldp.lef # [list "Abstract of themisto_ldp, $origin"]

    write_verilog $view_dir/themisto_ldp.v
    add_header $view_dir/themisto_ldp.v $view_dir/themisto_ldp.v // [list "Routed netlist of themisto_ldp, $origin"]

    exec cp --dereference $flow_dir/$stem.gds $view_dir/themisto_ldp.gds
}

puts "views: wrote the $view_corner views of $view_db to $view_dir"
