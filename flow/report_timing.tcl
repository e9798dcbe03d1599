source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# REPORTS
puts "TIMING mode [file rootname [file tail $::env(FLOW_SDC)]]"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_check_types -max_slew -max_capacitance -max_fanout -violators
