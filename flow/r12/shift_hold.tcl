source $::env(FLOW_DIR)/r12/references.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/r12/hold_rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# SHIFT HOLD REPAIR
# The shift paths from one scan flop to the next are timed only with scan_en high, so their hold is repaired in a
# session of this mode alone.
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
report_worst_slack -min
protect_port_nets
protect_select_outputs
repair_timing -hold -hold_margin 0
release_select_outputs
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
