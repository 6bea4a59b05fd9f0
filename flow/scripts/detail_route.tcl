# Detailed routing

source flow/scripts/setup.tcl
load_stage 5_1_global_route.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $flow_dir/reports
detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_dir/reports/antenna.rpt

save_stage 5_2_route.odb
