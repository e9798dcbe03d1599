source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
# Every port that switches meets a buffer first. The test ports stand under case analysis in this mode, so they
# are buffered by hand, and their nets get a tree of their own below.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[ord::get_db_block] findBTerm $port] getNet] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The port buffers are kept from the later repairs, one of which took the buffer of an APB data input out to save
# a stage.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} { [$term getInst] setDoNotTouch 1 }
  }
}

# ELECTRICAL REPAIR
# Nets of ports under case analysis keep all their loads unless asked. Scan enable reaches every flop and clock
# gate, so its net would keep 300 ps of slew at the far ones.
estimate_parasitics -placement
repair_design -case_ports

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
