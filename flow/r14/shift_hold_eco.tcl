source $::env(FLOW_DIR)/r12/references.tcl
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# SHIFT HOLD ON THE ROUTES
# The shift mode's hold is repaired once, on the placement estimate, before the tree's leaves are sized on the
# routes. A path from pclk into clk can then lose its margin, because those sizes slow the capturing clock. Such a
# path gets delay buffers here, on extracted wires, in front of the first gate after the launching register and on
# that branch alone, because the stock hold repair spread 81 buffers and 27 resizes over the design for one such
# endpoint.
source $::env(ROUTER_HOOKS)/extract.tcl
read_sdc $::env(FLOW_SDC)
report_worst_slack -min
set margin 5
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
set index 0
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set load ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} { set load [get_full_name $pin]; break }
    }
    for {set count 0} {$count < 6} {incr count} {
      set slack [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $endpoint]] 0] slack]
      if {$slack >= $margin} break
      lassign [[$block findITerm $load] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $load] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name shift_hold_$index -net_name shift_hold_$index
      incr index
    }
    puts [format "SHIFT HOLD %s at %s: %d buffers in front of %s" $endpoint $corner $count $load]
  }
}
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
puts "ECO [dict size $changed] cells changed for shift hold, [dict size $touched] nets routed again"

# REPORTS
# The next stage times the function mode.
source $::env(ROUTER_HOOKS)/extract.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -min

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
