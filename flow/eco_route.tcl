source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# DETAILED ROUTE
# Only the nets that the placement stage left without wires are routed, and the router mends what they break.
detailed_route -output_drc $::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(ROUTER_HOOKS)/wiring_check.tcl
source $::env(ROUTER_HOOKS)/extract.tcl
report_worst_slack -max
report_worst_slack -min

# REPAIR ON THE ROUTES
source $::env(ROUTER_HOOKS)/eco/routed_repair.tcl

# REPORTS
source $::env(ROUTER_HOOKS)/extract.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach register [split $::env(ECO_REGISTERS)] {
  if {$register eq ""} continue
  set pin [get_pins -of_objects [get_cells $register*] -filter "name == D"]
  report_checks -through $pin -path_delay max
  report_checks -through $pin -path_delay min
}

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
