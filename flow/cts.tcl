source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is for thin layers. The tree runs on M5 and above.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macro clock pins on a tree of their own, far ahead of the registers. They are taken off
# here and hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macros $inst [$pin getNet]
  $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 50 -max_slew 45 -apply_ndr root_only

# SRAM CLOCK PINS BACK ON THE TREE
# The two clock pins of a facing pair lie a channel apart at its north end. Each pair gets a buffer of its own
# there, fed from the net above the leaf buffer nearest to it, so the macros are clocked like a leaf of the
# register tree and their clock wire stays inside the channel.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      dict set leaves [[$term getInst] getName] [$term getInst]
    }
  }
}

set groups {}
dict for {inst old_net} $macros {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set placed 0
  foreach key [dict keys $groups] {
    lassign $key group_x group_y
    if {abs($group_x - $x) < 10 * $dbu && abs($group_y - $y) < $dbu} {
      dict lappend groups $key $inst
      set placed 1
      break
    }
  }
  if {!$placed} { dict set groups [list $x $y] [list $inst] }
}

proc driver_net_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm A] getNet]
    }
  }
  return ""
}

set index 0
dict for {key members} $groups {
  set pins [lmap inst $members { $inst findITerm clk }]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex [$pin getAvgXY] 1 }]] / [llength $pins]}]
  set y [expr {[lindex [[lindex $pins 0] getAvgXY] 2] - $dbu}]
  set nearest ""
  set best 1e12
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set upper [driver_net_of $parent]
  if {$upper ne ""} { set parent $upper }
  set names {}
  foreach pin $pins {
    $pin connect $parent
    lappend names "[[$pin getInst] getName]/clk"
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  puts [format "CTS %s on %s, %.1f um from %s" [join $names { }] [$parent getName] [expr {$best / double($dbu)}] [$nearest getName]]
  incr index
}

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# SUPPLY
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
