# Reset pin to in_ready timing

source flow/scripts/setup.tcl
set stem [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "7_eco"}]
set corner $::env(VIEW_CORNER)
set limit [expr {[info exists ::env(BLOCK_LIMIT_PS)] ? $::env(BLOCK_LIMIT_PS) : 900.0}]

# Load the routed database in sign-off's form, with the preset and clear arcs of the flow
read_db $flow_dir/$stem.odb
read_spef $flow_dir/$stem.spef
set ::clock_tree_built 1
set ::scan_free 0
set ::reset_arcs 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {!$::sta_preset_clear_arcs_enabled} {
    error "reset_in_ready: the constraints did not enable the preset and clear arcs"
}

# Time each pin's fall to in_ready and its part inside the block
set failed 0
foreach pin {rst_core_n rst_ingest_n} {
    set paths [find_timing_paths -fall_from [get_ports $pin] -to [get_ports in_ready] -path_delay max]
    if {![llength $paths]} {
        puts "reset_in_ready: $corner: no path from $pin to in_ready"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    set through {}
    foreach point [get_property $path points] {
        set inst_pin [get_full_name [get_property $point pin]]
        if {[string match "*u_second_stage/SETN" $inst_pin] || [string match "*u_first_stage/RESETN" $inst_pin]} {
            lappend through $inst_pin
        }
    }
    set verdict [expr {$slack >= 0.0 && $arrival <= $limit ? "met" : "MISSED"}]
    puts [format "reset_in_ready: %s: %s falling to in_ready %.1f ps inside the block (limit %.0f), slack %.1f ps, through %s: %s" \
        $corner $pin $arrival $limit $slack [join $through ,] $verdict]
    if {$verdict ne "met"} {
        set failed 1
    }
    report_checks -fall_from [get_ports $pin] -to [get_ports in_ready] -path_delay max -format full -digits 1
}
if {$failed} {
    error "reset_in_ready: $corner: a reset pin's path to in_ready is missing or over its bound"
}
