# Hand-off views

set view_corner $::env(VIEW_CORNER)
source flow/scripts/setup.tcl

# Write the sign-off form of the functional constraints, with scan_en held at 0
set ::scan_free 0
load_stage 6_final.odb 1

file mkdir $flow_dir/views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the timing model and parasitics of this session's corner only, since a model written with
# several corners loaded takes the slow clock-to-output at the fast corner too
write_timing_model -library_name themisto_ldp_$view_corner $flow_dir/views/themisto_ldp_$view_corner.lib
write_spef $flow_dir/views/themisto_ldp_$view_corner.spef

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $flow_dir/views/themisto_ldp.lef
    write_verilog $flow_dir/views/themisto_ldp.v
    write_sdc -no_timestamp $flow_dir/views/themisto_ldp.sdc
    file copy -force $flow_dir/6_final.gds $flow_dir/views/themisto_ldp.gds
}
puts "wrote the $view_corner views to $flow_dir/views"
