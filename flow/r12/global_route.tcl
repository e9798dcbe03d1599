source $::env(FLOW_DIR)/r12/references.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/r12/hold_rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
protect_port_nets
protect_select_outputs
repair_timing -setup
repair_timing -hold -hold_margin 2
release_select_outputs
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
global_connect

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
