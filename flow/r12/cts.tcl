source $::env(FLOW_DIR)/r12/references.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/r12/hold_rules.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is for thin layers. The tree runs on M5 and above.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macro clock pins on a tree of their own, far ahead of the registers. They are taken off
# here and hung on the register tree afterwards, each pair at the arrival that its window asks for.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macros $inst [$pin getNet]
  $pin disconnect
}

# TREE
# Clusters of at most 25 um keep each leaf's wire short enough for 35 ps of slew at the registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40 -max_slew 35 -sink_clustering_max_diameter 25 -apply_ndr root_only

# PASS-THROUGH LEAVES
# The tree builder leaves the leaf buffers of the pass-through stages outside their strips, up to 40 um from their
# flops. Each leaf buffer that drives one strip's stages is moved to the middle of its flops and joins that strip's
# group, so that legalizing keeps it there.
foreach side {west east} {
  set group [$block findGroup passthru_$side]
  set members [dict create]
  foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    set count 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      if {![dict exists $members [[$term getInst] getName]]} { set count -1; break }
      lassign [$term getAvgXY] found term_x term_y
      incr x $term_x
      incr y $term_y
      incr count
    }
    if {$count <= 0} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $group addInst $inst
  }
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The estimate on placement reads the clock wires slower than extraction on the routed design does, by about 17 ps
# at the macros' long wires, 15 ps at the pass-through strips, 10 ps at the registers feeding the macros and 8 ps
# at the port registers. The targets below are the plan's windows raised by these amounts.

# The pass-through window leaves the tree about 30 ps of spread, so the tree is evened out once more without regard
# to timing.
source $::env(ROUTER_HOOKS)/tree_even.tcl
estimate_parasitics -placement
set groups [clock_sink_groups]
foreach name {feeding passthru port other} {
  lassign [arrival_range [dict get $groups $name]] low mean high
  puts [format "CTS tree %-9s %5d pins, nominal %6.1f to %6.1f ps, mean %6.1f" $name [llength [dict get $groups $name]] $low $high $mean]
}

set leaf_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R}

# PASS-THROUGH AND PORT WINDOWS
# Stage A takes the pass-through inputs, whose hold counts from the register nearest the mean arrival, so its leaves
# are sized as low as the window's early end allows, 275 to 284 ps on the routes, since an early-derated arrival
# there reads about 9% below the nominal one and must stay at 250 ps or more. Stage B drives the outputs and is
# sized into 277 to 294 ps, within the port window about the mean. The estimate reads about 15 ps later than the
# routes here. The sign-off's extraction reads these leaves later again: with the windows at 292 to 303 ps and
# 297 to 315 ps on the estimate, it put stage A at 282.6 to 294.7 ps and stage B at 282.6 to 309.2 ps, past the
# restated windows, which end 20 and 35 ps after the mean of 273.1 ps. Stage A's window is therefore lowered by 2 ps
# at its start and 4 ps at its end, so that its early-derated arrival stays above 250 ps, and stage B's by 5 and
# 6 ps.
set stage_a [get_pins -quiet {u_passthru.fwd_stage_a*/CLK u_passthru.credit_stage_a*/CLK}]
set stage_b [pins_without [dict get $groups passthru] $stage_a]
size_clock_drivers $stage_a {290 299} $leaf_cells 50
size_clock_drivers $stage_b {292 309} $leaf_cells 50
foreach {name pins} [list "stage A" $stage_a "stage B" $stage_b] {
  lassign [arrival_range $pins] low mean high
  puts [format "CTS pass-through %s leaves sized, %d pins, %.1f to %.1f ps" $name [llength $pins] $low $high]
}
size_clock_drivers [dict get $groups port] {284 300} $leaf_cells 50
lassign [arrival_range [dict get $groups port]] low mean high
puts [format "CTS port register leaves sized, %.1f to %.1f ps, mean %.1f" $low $high $mean]

# EARLIEST REGISTERS
# Leaves near the root put their registers 80 ps ahead of the late window of the registers feeding the macros.
# Those under 260 ps on the routes are slowed into 260 to 276 ps, which holds the skew over all sinks under 80 ps.
set early [pins_before [dict get $groups other] 268]
size_clock_drivers $early {268 284} $leaf_cells 50
lassign [arrival_range $early] low mean high
puts [format "CTS %d early registers slowed, %.1f to %.1f ps" [llength $early] $low $high]

# The leaves at the south end of the west strip also clock registers of the band, and the passes above can put a
# delay buffer or two in front of them. Those are taken out again where stage A comes late, and its leaves sized
# once more.
foreach pass {1 2} { remove_late_delays $stage_a 301 }
size_clock_drivers $stage_a {290 299} $leaf_cells 50
size_clock_drivers $stage_b {292 309} $leaf_cells 50
lassign [arrival_range $stage_a] low mean high
puts [format "CTS pass-through stage A leaves sized again, %.1f to %.1f ps" $low $high]

# SRAM CLOCK PINS BACK ON THE TREE
# The two clock pins of a facing pair lie a channel apart at its north end, 84 um above the band. Each pair gets a
# buffer beside its pins, and a tap buffer beside the driver of a tree net near the channel's mouth, which drives
# the long wire up. The tree net then carries no more than the tap's input, and the pins' slew does not depend on
# the long wire. The tapped net and the tap's size are those that put the pins nearest the middle of their window.
set row_bottom [[$block getCoreArea] yMax]
foreach inst [dict keys $macros] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}] }
}
set tree_nets {}
foreach net [$block getNets] {
  if {![string match clknet*_clk [$net getName]] && ![string match clock_root_delay* [$net getName]]} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend tree_nets [list $net $term]; break }
  }
}

set pairs {}
dict for {inst old_net} $macros {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set placed 0
  foreach key [dict keys $pairs] {
    lassign $key pair_x pair_y
    if {abs($pair_x - $x) < 10 * $dbu && abs($pair_y - $y) < $dbu} {
      dict lappend pairs $key $inst
      set placed 1
      break
    }
  }
  if {!$placed} { dict set pairs [list $x $y] [list $inst] }
}

# The CQ pair is clocked 15 ps before the other pairs, so that the slave's write data registers that feed it can
# come earlier too, nearer the mean arrival that their input budgets count from.
set sram_target 300
set cq_target 285
set taps {}
set tap_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set index 0
dict for {key members} $pairs {
  set pins [lmap inst $members { $inst findITerm clk }]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex [$pin getAvgXY] 1 }]] / [llength $pins]}]
  set top_y [expr {[lindex [[lindex $pins 0] getAvgXY] 2] - $dbu}]
  set y [expr {min($top_y, $row_bottom - $dbu)}]
  set names [lmap pin $pins { string cat [[$pin getInst] getName] /clk }]
  set target [expr {[string match *u_pair_cq* [lindex $names 0]] ? $cq_target : $sram_target}]

  set nearby {}
  foreach candidate $tree_nets {
    lassign $candidate net driver
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < 120 * $dbu} { lappend nearby [list $distance {*}$candidate] }
  }
  set nearby [lmap entry [lsort -real -index 0 $nearby] { lrange $entry 1 2 }]
  if {![llength $nearby]} { error "no clock net within 120 um of the channel mouth below [lindex $names 0]" }
  lassign [lindex $nearby 0] net driver
  foreach pin $pins { $pin connect $net }
  set top [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$top_y / double($dbu)}]] \
    -buffer_name sram_clock_top_$index -net_name sram_clock_top_$index]
  set tap [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$top getName]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_tap_$index -net_name sram_clock_tap_$index]
  set input [$tap findITerm A]

  # The nets are tried nearest first with every size of the tap, and the first that lands within 5 ps of
  # the target is kept, else the nearest miss.
  set best {}
  set best_error 1e9
  foreach candidate $nearby {
    if {$best_error <= 5} break
    lassign $candidate net driver
    $input disconnect
    $input connect $net
    lassign [$driver getAvgXY] found driver_x driver_y
    $tap setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    foreach cell $tap_cells {
      $tap swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([lindex [arrival_range [get_pins $names]] 1] - $target)}]
      if {$error < $best_error} { set best_error $error; set best [list $net $cell $driver] }
    }
  }
  lassign $best net cell driver
  $input disconnect
  $input connect $net
  lassign [$driver getAvgXY] found driver_x driver_y
  $tap setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
  $tap swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  puts [format "CTS %s on %s through %s at %.1f ps" [join $names { }] [$net getName] $cell [nominal_arrival [get_pins [lindex $names 0]]]]
  lappend taps [list $tap $top $names]
  incr index
}

# Legalizing moves the new buffers, so each tap and top buffer is sized once more where it has landed.
detailed_placement
foreach entry $taps {
  lassign $entry tap top names
  set target [expr {[string match *u_pair_cq* [lindex $names 0]] ? $cq_target : $sram_target}]
  set best {}
  set best_error 1e9
  foreach top_cell {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    $top swapMaster [[ord::get_db] findMaster $top_cell]
    foreach cell $tap_cells {
      $tap swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([lindex [arrival_range [get_pins $names]] 1] - $target)}]
      if {$error < $best_error} { set best_error $error; set best [list $top_cell $cell] }
    }
  }
  lassign $best top_cell cell
  $top swapMaster [[ord::get_db] findMaster $top_cell]
  $tap swapMaster [[ord::get_db] findMaster $cell]
}
detailed_placement

# REGISTERS FEEDING THE MACROS
# Each leaf net hands its registers that feed macro pins to a buffer of their own, which sets them a stage later
# than the rest. Hold into the macro pins then has the margin that the macros' own early arrival leaves.
set feeding_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set by_net [dict create]
foreach pin [dict get $groups feeding] {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set index 0
dict for {net pins} $by_net {

  # A leaf that already comes late enough keeps its registers, because a buffer would put them past the window.
  lassign [arrival_range [get_pins $pins]] low mean high
  if {$low >= 321} continue

  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location $location \
    -buffer_name feeding_clock_buffer_$index -net_name feeding_clock_$index
  incr index
}

# Each buffer is sized into 310 to 320 ps on the routes, the early part of the window of 310 to 333 ps, and
# those of the slave's write data registers, which are port registers too, into 290 to 298 ps, 15 ps ahead of
# release 1.1 like the CQ pair that they feed.
set feeding_only [pins_without [dict get $groups feeding] [dict get $groups port]]
size_clock_drivers $feeding_only {318 328} $feeding_cells 50
size_clock_drivers [pins_without [dict get $groups feeding] $feeding_only] {305 313} $feeding_cells 50
lassign [arrival_range [dict get $groups feeding]] low mean high
puts [format "CTS %d buffers for registers feeding the macros, %.1f to %.1f ps" $index $low $high]

# WINDOWS
estimate_parasitics -placement
dict for {name pins} $groups {
  lassign [arrival_range $pins] low mean high
  puts [format "CTS %-9s %5d pins, nominal %6.1f to %6.1f ps, mean %6.1f" $name [llength $pins] $low $high $mean]
}
set slew 0.0
foreach pin [all_registers -clock_pins] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
puts [format "CTS largest clock slew at a register %.1f ps" $slew]

# SCAN CHAINS ALONG THE LEAVES
source $::env(FLOW_DIR)/r12/scan_restitch.tcl

# TIMING AFTER THE TREE
# The new clock buffers stand where they were put, so they are legalized first. The repair keeps its hands off the
# tree, which would otherwise trade the windows above for slack. Hold is repaired to no margin here, because the
# routes move it by a few picoseconds either way and the later stages repair on them.
detailed_placement
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
report_clock_skew
protect_port_nets
protect_select_outputs
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0
release_select_outputs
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
dict for {name pins} $groups {
  lassign [arrival_range $pins] low mean high
  puts [format "CTS %-9s %5d pins, nominal %6.1f to %6.1f ps, mean %6.1f after repair" $name [llength $pins] $low $high $mean]
}

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
