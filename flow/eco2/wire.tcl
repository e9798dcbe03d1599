source $::env(FLOW_DIR)/load.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Each spare input leaves its cluster's tie net for a net of the change, and each spare output gets a net of its
# own. The tie nets keep the unused spares, so their wires are taken out with the rest and routed again.
global_route -start_incremental
set touched [dict create]
set lost_pin [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
foreach entry $eco_spare_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "ECO: no spare $inst_name" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
  touch [$term getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} { error "ECO: start net $net_name is missing" }
    set net [odb::dbNet_create $block $net_name]
  }
  # Spares and their tie nets are kept from every repair by dont_touch, which stays on once they are wired.
  set old_net [$term getNet]
  if {$old_net ne "NULL"} { dict set lost_pin [$old_net getName] 1 }
  set held [list [$inst isDoNotTouch] [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} { $old_net setDoNotTouch 0 }
  $term disconnect
  $term connect $net
  $inst setDoNotTouch [lindex $held 0]
  if {$old_net ne "NULL"} { $old_net setDoNotTouch [lindex $held 1] }
  touch $net
}
foreach entry $eco_register_inputs {
  lassign $entry register net_name
  set term [[$block findInst $register] findITerm D]
  touch [$term getNet]
  dict set lost_pin [[$term getNet] getName] 1
  $term disconnect
  $term connect [$block findNet $net_name]
  touch [$block findNet $net_name]
}

# A net that lost a pin loses its wires, since they would run to the pin that left it. A net that only gains a
# pin keeps its wires, and the router adds the branch to the new pin. New wires stay on M2 to M5, so that M6 and
# above keep their masks.
set_routing_layers -signal M2-M5
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost_pin $name]} {
    odb::dbWire_destroy $wire
    puts "ECO net $name: wires taken out"
  } else {
    puts "ECO net $name: wires kept"
  }
}
puts "ECO [dict size $touched] nets rerouted"
source $::env(ROUTER_HOOKS)/eco/spare_layers.tcl
global_route -end_incremental

# DETAILED ROUTE
source $::env(ROUTER_HOOKS)/eco/spare_route.tcl
source $::env(ROUTER_HOOKS)/wiring_check.tcl

# BASE LAYERS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    puts "ECO cell changed: $name"
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "ECO: $changed cells added, moved or resized; a metal-only change keeps every cell"
}

# CHECKPOINT
# Written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v

# REPORTS
source $::env(ROUTER_HOOKS)/extract.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach entry $eco_register_inputs {
  report_checks -through [get_pins [lindex $entry 0]/D] -path_delay max -format full_clock_expanded
  report_checks -through [get_pins [lindex $entry 0]/D] -path_delay min -format full_clock_expanded
}

