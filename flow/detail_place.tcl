source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
