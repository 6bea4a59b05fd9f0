# Global routing and antenna repair

source flow/scripts/setup.tcl
read_db $flow_dir/4_cts.odb
set_flow_rc
bar_cells

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $flow_dir/reports
global_route -verbose -congestion_iterations 50 -congestion_report_file $flow_dir/reports/congestion_route.rpt

# Read the constraints on the routed wires' parasitics, since the register that the port budgets
# count from is chosen as they are read
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file

# Repair what the routed wires show, then route the changed nets again. The slew margin is 20%
# because a long net that read under the 10% margin here reached 328 ps at sign-off's fast corner.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100

# Repair hold with the margins that sign-off's extraction showed on the second flow run. Register
# paths read up to 9 ps better here than after routing. Paths from the core clock's input ports,
# whose long wires are estimated here at up to three times their extracted delay, read up to 35 ps
# better, so those ports are timed here 40 ps early.
set_input_delay -min -40 {*}[at_mean_arrival clk_core] [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
    scan_in[5] scan_in[6] scan_in[7] out_ready}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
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
