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

# Time the routed design with extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "saved $flow_dir/6_final.odb"

# Stream the GDS. The technology file names its LEFs relative to the DEF's folder.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds {}
foreach vt $vt_list {
    set tag [string range $vt 0 end-2]
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach memory $memories {
    lappend lefs [file normalize build/memories/lef/$memory.lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $flow_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $flow_dir
set ::env(GDS_ALLOW_EMPTY) fake.*
exec klayout -zz -rd design_name=themisto_ldp -rd in_def=$flow_dir/6_final.def -rd in_files=[join $gds] \
    -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $flow_dir/6_final.gds"
