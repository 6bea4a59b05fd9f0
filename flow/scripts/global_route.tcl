# Global routing and antenna repair

source flow/scripts/setup.tcl
load_stage 4_cts.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $flow_dir/reports
global_route -verbose -congestion_iterations 50 -congestion_report_file $flow_dir/reports/congestion_route.rpt

# Repair what the routed wires show, then route the changed nets again
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_route_eco.rpt

# ASAP7's technology LEF has no antenna rules, so this repairs nothing today, but it keeps the
# step in place for a kit that has them
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew

save_stage 5_1_global_route.odb
