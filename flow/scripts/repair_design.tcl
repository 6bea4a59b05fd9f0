# Electrical repair after placement

source flow/scripts/setup.tcl
load_stage 3_2_scan.odb

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Buffer every switching port, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

report_design_area
report_worst_slack -max -digits 1

save_stage 3_3_repair.odb
