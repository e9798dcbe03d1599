source $::env(FLOW_DIR)/r12/references.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/r12/hold_rules.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# TIMING ON THE ROUTES
source $::env(ROUTER_HOOKS)/extract.tcl
read_sdc $::env(FLOW_SDC)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK WINDOWS ON THE ROUTES
# The tree was sized on estimated wires, which read its long wires slower than extraction does, by 8 to 17 ps and
# not alike for every net. Each pin's offset between the two is measured, the clock buffers are sized again
# on the estimate plus that offset, and only the nets of the buffers that changed are routed again.
set leaf_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set slow_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set top_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set block [ord::get_db_block]

# Three passes, because a moved tap changes the wires whose offsets the first pass measured. A buffer put in or
# taken out changes its parent's load, and so the offsets of its neighbours, so the last pass adds no buffer and
# takes out only a delay in front of a late slave port register's buffer.
foreach pass {1 2 3} {
  set delays [expr {$pass < 3}]
  set groups [clock_sink_groups]
  measure_arrival_offsets [concat {*}[dict values $groups]]
  set ::resized_clock_drivers {}
  global_route -start_incremental

  # Stage A is held 3 ps above the early end of its window, where the early derate reads 250 ps. Its leaves whose
  # parent drives them alone are moved as one group first, by the parent or by a leaf's own delay buffer.
  set stage_a [get_pins -quiet {u_passthru.fwd_stage_a*/CLK u_passthru.credit_stage_a*/CLK}]
  set stage_b [pins_without [dict get $groups passthru] $stage_a]
  size_clock_drivers [pins_with_own_parent $stage_a] {281 291} $leaf_cells 50 1 $delays
  size_clock_drivers $stage_a {281 291} $leaf_cells 50 0 $delays
  size_clock_drivers $stage_b {282 300} $leaf_cells 50 0 $delays
  size_clock_drivers [pins_without [dict get $groups port] [dict get $groups feeding]] {276 292} $leaf_cells 50 0 $delays
  size_clock_drivers [pins_before [dict get $groups other] 260] {260 276} $leaf_cells 50 0 $delays
  if {$delays} { lappend ::resized_clock_drivers {*}[remove_late_delays $stage_a 294] }
  size_clock_drivers $stage_b {282 300} $leaf_cells 50 0 $delays
  size_clock_drivers $stage_a {281 291} $leaf_cells 50 0 $delays

  # The registers feeding the macros that are port registers too, the slave's, are held to the start of their
  # window, because sign-off holds port registers within 50 ps of the mean over all registers, about 272 ps. One
  # behind a leaf that was delayed for its own registers takes its clock from the leaf's input instead.
  set feeding_only [pins_without [dict get $groups feeding] [dict get $groups port]]
  set feeding_port [pins_without [dict get $groups feeding] $feeding_only]
  if {$delays} { lappend ::resized_clock_drivers {*}[remove_late_delays [dict get $groups feeding] 320] }
  size_clock_drivers $feeding_only {311 318} $slow_cells 50 0 $delays
  lappend ::resized_clock_drivers {*}[remove_late_delays $feeding_port 302]
  size_clock_drivers $feeding_port {290 298} $slow_cells 50 0 $delays
  if {$delays} {
    lappend ::resized_clock_drivers {*}[raise_late_taps $feeding_port 300]
    size_clock_drivers $feeding_port {290 298} $slow_cells 50
  }

  # A macro pair that stays late behind the strongest sizes takes its tap from the net one stage further up the
  # tree, and its buffers are sized again. The top buffer comes first, because its fallback adds a stage.
  set cq_pins [get_pins -quiet {u_mem_banks.u_pair_cq.*/clk}]
  set pair_pins [pins_without [dict get $groups sram] $cq_pins]
  size_clock_drivers $pair_pins {277 288} $top_cells 50 0 $delays
  size_clock_drivers $pair_pins {277 288} $slow_cells 50 1 $delays
  size_clock_drivers $cq_pins {262 273} $top_cells 50 0 $delays
  size_clock_drivers $cq_pins {262 273} $slow_cells 50 1 $delays
  set by_net [dict create]
  foreach pin [dict get $groups sram] { dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin }
  dict for {net pins} $by_net {
    lassign [arrival_range $pins] low mean high
    if {!$delays || $high <= 290} continue
    set top [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]]
    set tap [[[[$top findITerm A] getNet] getFirstOutput] getInst]
    set tapped [[$tap findITerm A] getNet]
    set upper [[[[[$tapped getFirstOutput] getInst] findITerm A] getNet] getName]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [$block findNet $upper]
    lappend ::resized_clock_drivers $tap [[$tapped getFirstOutput] getInst]
    puts [format "ECO tap of %s moved from %s to %s" $net [$tapped getName] $upper]
  }
  size_clock_drivers $pair_pins {277 288} $slow_cells 50 1 $delays
  size_clock_drivers $cq_pins {262 273} $slow_cells 50 1 $delays

  # A delay buffer that was put in and taken out again in this pass is gone.
  set ::resized_clock_drivers [lmap inst $::resized_clock_drivers { if {[catch {$inst getName}]} continue; set inst }]
  set touched [dict create]
  foreach inst $::resized_clock_drivers {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  # Only the changed buffers may move while they are legalized, because a moved cell would leave its wires behind.
  set changed [dict create]
  foreach inst $::resized_clock_drivers { dict set changed [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -verbose 0
  puts "ECO [llength $::resized_clock_drivers] clock buffers changed, [dict size $touched] nets routed again"
}
set ::arrival_offset [dict create]

# SCAN ENABLE AND TEST MODE TREES
# Scan enable and test mode stand under case analysis in this mode, so the timing repairs of the earlier stages
# left weak buffers on their trees, up to 400 ps of slew at the scan flops. Their case is lifted for one electrical
# repair, and the cells that the repair added or resized are legalized alone and their nets routed again.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
source $::env(ROUTER_HOOKS)/extract.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { dict set changed $name $inst }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched [dict create]
foreach inst [dict values $changed] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -verbose 0
puts "ECO [dict size $changed] cells changed on the test trees, [dict size $touched] nets routed again"

# REPAIR ROUNDS
# Each round repairs on extracted wires, routes the changed nets again and extracts afresh, and a round that
# loses is taken back. The budgets count from the sign-off's reference registers on the extracted wires.
source $::env(ROUTER_HOOKS)/extract.tcl
read_sdc $::env(FLOW_SDC)
protect_port_nets
protect_select_outputs
source $::env(ROUTER_HOOKS)/r12/routed_repair.tcl
release_select_outputs

# REPORTS
source $::env(ROUTER_HOOKS)/extract.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set groups [clock_sink_groups]
dict for {name pins} $groups {
  lassign [arrival_range $pins] low mean high
  puts [format "CTS %-9s %5d pins, nominal %6.1f to %6.1f ps, mean %6.1f on the routes" $name [llength $pins] $low $high $mean]
}

# The registers feeding the macros have two windows, one for the slave's port registers among them.
set feeding_bank [pins_without [dict get $groups feeding] [dict get $groups port]]
set feeding_port [pins_without [dict get $groups feeding] $feeding_bank]
foreach {name pins} [list "feeding, bank" $feeding_bank "feeding, port" $feeding_port] {
  lassign [arrival_range $pins] low mean high
  puts [format "CTS %-14s %5d pins, nominal %6.1f to %6.1f ps, mean %6.1f on the routes" $name [llength $pins] $low $high $mean]
}

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
