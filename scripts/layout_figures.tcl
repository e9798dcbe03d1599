source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set out_dir $::env(FIGURES_DIR)
file mkdir $out_dir

# PARASITICS
# Routed wires are extracted. Before detailed routing the estimate follows the flow's own stage settings, on
# the global routes where the database keeps them.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} { set routed 1 }
  if {[llength [$net getGuides]]} { set guided 1 }
  if {$routed} break
}
if {$routed} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  source $::env(ROUTER_HOOKS)/extract.tcl
  set parasitics "extracted from the routed wires"
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated on the global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# CLOCK SINKS
# Where the flow loads both corners, the arrivals are taken at the slow one.
set scene_option {}
if {[llength [sta::get_scenes]] > 1} {
  set scene_option {-scene slow}
}
set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file "pin\tkind\tclock\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} { error "no instance for clock pin $name" }
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string match u_passthru.* [$inst getName]]} {
    set kind passthru
  } else {
    set kind flop
  }
  with_output_to_variable text {report_arrival {*}$scene_option $pin}
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no rising arrival at $name: $text"
  }
  puts $sink_file "$name\t$kind\t$clock\t$early\t$late"
}
close $sink_file

# CELLS
set dbu [$block getDbUnitsPerMicron]
set cell_file [open $out_dir/cells.tsv w]
puts $cell_file "instance\tmaster\ttype\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $cell_file "[$inst getName]\t[$master getName]\t[$master getType]\t$area"
}
close $cell_file

# OUTLINE
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $out_dir/layout.tsv w]
puts $summary "database\t$::env(STAGE_INPUT)"
puts $summary "parasitics\t$parasitics"
puts $summary "core_area_um2\t$core_area"
close $summary
puts "FIGURES written to $out_dir, parasitics $parasitics"
