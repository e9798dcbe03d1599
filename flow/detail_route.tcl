source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(ROUTER_HOOKS)/wiring_check.tcl

# REPORTS
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ROUTER_HOOKS)/extract.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
