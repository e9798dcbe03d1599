source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# START STATE
# Every cell of the start database keeps its place. Fillers are left out of the count, because they are taken out
# and put back after routing.
set start_places [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] 1
}
source $::env(ROUTER_HOOKS)/eco/follow.tcl

# EDITS
set orphans [dict create]
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no cell $name to remove" }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set orphans [$net getName] $net }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  dict unset start_places $name
}
foreach entry $eco_added {
  lassign $entry name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  odb::dbInst_create $block $master $name
}
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco* $net_name]} { error "ECO: start net $net_name is missing" }
    set net [odb::dbNet_create $block $net_name]
  }
  [[$block findInst $inst_name] findITerm $pin] connect $net
}
foreach entry $eco_register_inputs {
  lassign $entry register net_name
  set term [[$block findInst $register] findITerm D]
  $term disconnect
  $term connect [$block findNet $net_name]
}
global_connect

# Nets of the removed cells that are left with no pin at all go too.
set dropped 0
dict for {name net} $orphans {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset start_nets $name
    incr dropped
  }
}
puts "ECO $dropped nets without pins removed"
source $::env(ROUTER_HOOKS)/eco/follow.tcl

# REPAIR
# Only the new cells and nets may change. The start database's own cells and nets are held, so that the repair
# neither moves nor resizes a release cell, and adds no buffer on a release net, even where the router's reading
# of a release path differs from the sign-off's. The holds stay in the database for the later ECO stages. The
# supply nets stay free, so that the cells added later are joined to them.
# The new nets have global routes only, so the repair times on global-route estimates. Extraction would read
# them as wires of no length.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(ROUTER_HOOKS)/eco/follow.tcl
global_route -end_incremental

# PLACES KEPT
set moved 0
dict for {name location} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location} {
    incr moved
    puts "ECO moved or lost: $name"
  }
}
if {$moved > 0} { error "ECO: $moved cells of the start database moved" }

# REPORTS
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $start_places [$inst getName]]} continue
  incr added
  puts [format "ECO cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}
puts "ECO [llength $eco_removed] cells removed, $added added, none moved"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach entry $eco_register_inputs {
  report_checks -through [get_pins [lindex $entry 0]/D] -path_delay max
  report_checks -through [get_pins [lindex $entry 0]/D] -path_delay min
}

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
