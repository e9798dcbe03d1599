source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  source $::env(ROUTER_HOOKS)/extract.tcl
} else {
  estimate_parasitics -placement
}

# REPORTS
puts "TIMING mode [file rootname [file tail $::env(FLOW_SDC)]]"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK ARRIVALS
# Nominal arrivals by sink group, and the same derated early and late as the clock targets count them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::env(FLOW_DIR)/clock_groups.tcl
  dict for {name pins} [clock_sink_groups] {
    lassign [arrival_range $pins] low mean high
    puts [format "ARRIVAL %-9s %5d pins, nominal %6.1f to %6.1f ps, mean %6.1f, derated %6.1f to %6.1f ps" \
      $name [llength $pins] $low $high $mean [expr {0.95 * $low}] [expr {1.05 * $high}]]
  }
}
