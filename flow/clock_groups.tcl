# CLOCK SINK GROUPS
# Arrivals are nominal: the late arrival taken back over the 5% late derate of the clock path. On a routed design
# each pin's offset between extraction and the estimate is added, so that sizing on the estimate aims at what
# extraction will read.
set ::arrival_offset [dict create]
set ::resized_clock_drivers {}

proc nominal_arrival {pin} {
  set offset 0.0
  if {[dict exists $::arrival_offset [get_full_name $pin]]} { set offset [dict get $::arrival_offset [get_full_name $pin]] }
  expr {[get_property $pin arrival_max_rise] / 1.05 + $offset}
}

# Records each pin's offset: the arrival after extraction less the arrival on the estimate.
proc measure_arrival_offsets {pins} {
  set ::arrival_offset [dict create]
set ::resized_clock_drivers {}
  source $::env(ROUTER_HOOKS)/extract.tcl
  set extracted [dict create]
  foreach pin $pins { dict set extracted [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] / 1.05}] }
  estimate_parasitics -placement
  set offsets [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set offsets $name [expr {[dict get $extracted $name] - [get_property $pin arrival_max_rise] / 1.05}]
  }
  set ::arrival_offset $offsets
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set value [nominal_arrival $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set sum [expr {$sum + $value}]
  }
  return [list $low [expr {$sum / max(1, [llength $pins])}] $high]
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} { return "" }
  if {[string match fakeram* [get_property $cell ref_name]]} { return "" }
  return [get_pins -of_objects $cell -filter "name == CLK"]
}

proc clock_sink_groups {} {
  set groups [dict create sram {} feeding {} passthru {} port {} other {}]
  set taken [dict create]

  foreach cell [get_cells -hierarchical *] {
    if {![string match fakeram* [get_property $cell ref_name]]} continue
    dict lappend groups sram [get_pins -of_objects $cell -filter "name == clk"]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start direction] ne "input" || [get_property $start lib_pin_name] ne "CLK"} continue
        set name [get_full_name $start]
        if {![dict exists $taken $name]} { dict set taken $name feeding; dict lappend groups feeding $start }
      }
    }
  }

  foreach pin [get_pins -hierarchical u_passthru.*/CLK] {
    set name [get_full_name $pin]
    if {![dict exists $taken $name]} { dict set taken $name passthru; dict lappend groups passthru $pin }
  }

  set inputs [get_ports -filter "direction == input" {pt_* rc_* s_axi_* m_axi_*}]
  set outputs [get_ports -filter "direction == output" {pt_* rc_* s_axi_* m_axi_*}]
  set port_pins {}
  foreach end [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $end direction] eq "input"} { lappend port_pins {*}[register_clock_pin $end] }
  }
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $start direction] eq "input" && [get_property $start lib_pin_name] eq "CLK"} { lappend port_pins $start }
  }
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {[dict exists $taken $name] && [dict get $taken $name] ne "feeding"} continue
    if {[dict exists $taken "port $name"]} continue
    dict set taken "port $name" 1
    dict lappend groups port $pin
  }

  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {![dict exists $taken [get_full_name $pin]]} { dict lappend groups other $pin }
  }
  return $groups
}

# Sizes the buffer that drives each net of the given clock pins, so that those pins on that net land as far inside
# the window as the cells allow, nearest its middle among the sizes that fit, without the slew at any of them
# passing the limit. A net that comes early even behind the slowest size gets a second buffer in front of its
# driver, and is sized again. At a level of one, the buffer a stage further up is sized instead.
proc best_clock_driver {inst members window cells slew_limit} {
  lassign $window window_low window_high
  set middle [expr {($window_low + $window_high) / 2.0}]
  set original [[$inst getMaster] getName]
  set best [list $original 1e9 0.0]
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    lassign [arrival_range $members] low mean high
    set slew 0.0
    foreach pin $members { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    if {$slew > $slew_limit} continue
    set outside [expr {max(0.0, $window_low - $low) + max(0.0, $high - $window_high)}]
    set error [expr {100.0 * $outside + abs($mean - $middle)}]
    if {$error < [lindex $best 1]} { set best [list $cell $error [expr {$window_low - $low}]] }
  }
  if {[lindex $best 0] ne $original} { lappend ::resized_clock_drivers $inst }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return [lindex $best 2]
}

# The pins of the first list that are not in the second.
proc pins_without {pins others} {
  set names [dict create]
  foreach pin $others { dict set names [get_full_name $pin] 1 }
  set kept {}
  foreach pin $pins {
    if {![dict exists $names [get_full_name $pin]]} { lappend kept $pin }
  }
  return $kept
}

# The pins of every leaf net whose earliest pin among the given ones comes before the floor.
proc pins_before {pins floor} {
  set by_net [dict create]
  foreach pin $pins { dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin }
  set early {}
  dict for {net members} $by_net {
    if {[lindex [arrival_range $members] 0] < $floor} { lappend early {*}$members }
  }
  return $early
}

# Takes out each delay buffer in front of a buffer whose given pins come later than the limit, and returns the
# buffers that lost theirs. A tree buffer sized slower on the routes can push such pins past their window.
proc remove_late_delays {pins limit} {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach pin $pins { dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin }
  set freed {}
  dict for {net members} $by_net {
    if {[lindex [arrival_range $members] 2] <= $limit} continue
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set input_net [[$inst findITerm A] getNet]
    set delay [[$input_net getFirstOutput] getInst]
    if {![string match clock_delay* [$delay getName]] || [llength [$input_net getITerms]] != 2} continue
    set upper_net [[$delay findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $input_net
    lappend freed $inst
  }
  estimate_parasitics -placement
  return $freed
}

proc size_clock_drivers {pins window cells slew_limit {level 0} {delays 1}} {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    for {set step 0} {$step < $level} {incr step} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    }
    dict lappend by_net [get_full_name $net] $pin
  }
  set index 0
  dict for {net members} $by_net {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set early [best_clock_driver $inst $members $window $cells $slew_limit]
    if {$delays && $early > 1.0} {
      lassign [$inst getLocation] x y
      set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_delay -net_name clock_delay]
      set delay [$block findInst [$delay getName]]
      best_clock_driver $inst $members $window $cells $slew_limit
      estimate_parasitics -placement
      lassign [arrival_range $members] low mean high
      set outside [expr {max(0.0, [lindex $window 0] - $low) + max(0.0, $high - [lindex $window 1])}]

      # A delay buffer that puts any pin past the window's end is taken back, because a late register costs the
      # port and skew limits, and an early one only hold repair.
      if {$outside < $early && $high <= [lindex $window 1] + 2.0} {
        lappend ::resized_clock_drivers $delay
      } else {
        set input_net [[$delay findITerm A] getNet]
        set delay_net [[$delay findITerm Y] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $input_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        best_clock_driver $inst $members $window $cells $slew_limit
      }
    }
  }
  estimate_parasitics -placement
}

# The pins of every leaf whose parent net drives only leaves of the given pins, so that the parent's buffer, or a
# leaf's own delay buffer, can be sized for them as one group.
proc pins_with_own_parent {pins} {
  set names [dict create]
  foreach pin $pins { dict set names [get_full_name $pin] 1 }
  set by_parent [dict create]
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set parent [get_full_name [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]]
    dict lappend by_parent $parent $pin
  }
  set kept {}
  dict for {parent members} $by_parent {
    set own 1
    foreach load [get_pins -of_objects [get_nets $parent] -filter "direction == input"] {
      set leaf [get_cells -of_objects $load]
      if {![string match BUF* [get_property $leaf ref_name]]} { set own 0; break }
      foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/Y]] -filter "direction == input"] {
        if {![dict exists $names [get_full_name $sink]]} { set own 0; break }
      }
      if {!$own} break
    }
    if {$own} { lappend kept {*}$members }
  }
  return $kept
}

# Moves the input of each buffer whose given pins come later than the limit to the input net of the buffer that
# drives it, one stage up the tree, and returns the buffers that changed. A leaf delayed for its own registers
# can leave a buffer behind it late at every size.
proc raise_late_taps {pins limit} {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach pin $pins { dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin }
  set raised {}
  dict for {net members} $by_net {
    if {[lindex [arrival_range $members] 2] <= $limit} continue
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set upper [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} continue
    if {[llength [[$upper getNet] getITerms]] <= 2} continue
    set upper_net [[[$upper getInst] findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper_net
    lappend raised $inst [$upper getInst]
    puts [format "ECO input of %s moved from %s to %s" [$inst getName] [[$upper getNet] getName] [$upper_net getName]]
  }
  estimate_parasitics -placement
  return $raised
}
