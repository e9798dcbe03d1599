source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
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

# CLOCK ARRIVALS
# Late and early arrivals carry the derates, as the clock targets count them.
proc arrival_range {name pins} {
  set early 1e9
  set late -1e9
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival $pin}
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> pin_early pin_late]} {
      set early [expr {min($early, $pin_early)}]
      set late [expr {max($late, $pin_late)}]
      incr count
    }
  }
  puts [format "ARRIVAL %-9s %5d pins, early %6.1f, late %6.1f ps" $name $count $early $late]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set sram_pins {}
  foreach inst [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $inst ref_name]]} { lappend sram_pins [get_pins -of_objects $inst -filter "name == clk"] }
  }
  set register_pins [all_registers -clock_pins]
  arrival_range sram $sram_pins
  arrival_range passthru [get_pins -hierarchical u_passthru.*/CLK]
  arrival_range banks [get_pins -hierarchical u_mem_banks.*/CLK]
  arrival_range registers $register_pins
}
