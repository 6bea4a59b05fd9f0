# Fill and final database

source flow/scripts/setup.tcl
load_stage 5_2_route.odb 1

# Fill every empty site, since the DRC deck wants full rows
set fill {}
foreach vt $vt_list {
    set tag [string range $vt 0 end-2]
    lappend fill FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
        DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement $fill
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches from the wires
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "saved $flow_dir/6_final.odb"
stream_gds 6_final

# Extract as sign-off does and keep the parasitics. The timing reports come from sessions of their
# own (signoff_form.sh), which read these parasitics ahead of the constraints.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
