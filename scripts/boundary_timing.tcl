# BUSES
# Every signal port but the clocks, resets and test pins belongs to a bus, named without its bit index. The APB bus
# is timed against pclk, the rest against clk.
set untimed_ports {clk pclk rst_n presetn test_mode scan_en scan_in scan_out}

proc bus_of {name} { regsub {\[\d+\]$} $name {} }

proc signal_ports {} {
  set found {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} { lappend found $port }
  }
  return $found
}

# {bus {direction clock ports}}
proc buses {} {
  set ports {}
  set directions {}
  foreach port [signal_ports] {
    set bus [bus_of [get_full_name $port]]
    if {$bus in $::untimed_ports} continue
    dict lappend ports $bus $port
    dict set directions $bus [get_property $port direction]
  }
  set found {}
  dict for {bus members} $ports {
    set clock [expr {[string match apb_* $bus] ? "pclk" : "clk"}]
    dict set found $bus [list [dict get $directions $bus] $clock $members]
  }
  return $found
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc emit {args} { puts $::figures [join $args \t] }

# The slack of a port in ps, or "" where no check reaches it.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
  return $slack
}

# Every bit of a bus shares the bus's clock, input or output delay and uncertainty, so a bit's figure is the worst
# path's figure shifted by the difference of the slacks at the two ports. The worst bit must then be that path's own.
# sign is 1 where a larger figure means a smaller slack, and the worst figure is the largest.
proc emit_bits {figure bus ports side worst_value worst_slack sign} {
  set extreme ""
  set count 0
  foreach port $ports {
    set slack [port_slack $port $side]
    if {$slack eq ""} continue
    set value [expr {$worst_value + $sign * ($worst_slack - $slack)}]
    emit bit $figure [get_full_name $port] [format %.2f $value]
    if {$extreme eq "" || ($sign > 0 ? $value > $extreme : $value < $extreme)} { set extreme $value }
    incr count
  }
  if {!$count || abs($extreme - $worst_value) > 0.01} {
    error "the bits of $bus give a $figure of $extreme ps where the worst path gives $worst_value ps"
  }
  return $count
}

# FIGURES AT THE PINS
# Every input is driven by a ramp, so a path's arrival at its port is the input delay itself. Setup and hold then
# count from the clock edge at the clock pin, with the derates and without the clock uncertainty:
#   setup = data delay from the pin + setup time - clock latency (early)
#   hold = clock latency (late) + hold time - data delay from the pin
proc input_figures {bus clock ports} {
  set latencies {max {} min {}}
  foreach {side check sign} {max setup 1 min hold 1} {
    set worst ""
    foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$end is_check] || [$end is_path_delay]} continue
      if {[get_name [$end target_clk]] ne $clock} {
        error "$bus reaches [get_full_name [$end pin]], which is clocked by [get_name [$end target_clk]]"
      }
      set start [[$end path] start_path]
      set delay [expr {[$end data_arrival_time] - [$start arrival]}]
      set latency [$end target_clk_delay]
      dict lappend latencies $side $latency
      if {$check eq "setup"} {
        set value [expr {$delay + [$end margin] - $latency}]
      } else {
        set value [expr {$latency + [$end margin] - $delay}]
      }
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value [$end slack] [get_full_name [$start pin]] [get_full_name [$end pin]]]
      }
    }
    if {$worst eq ""} {
      emit $check $bus none - - 0
      continue
    }
    lassign $worst value slack port endpoint
    set covered [emit_bits $check $bus $ports $side [ps $value] [ps $slack] $sign]
    emit $check $bus [ps $value] $port $endpoint $covered
  }

  # Capturing registers, early at setup and late at hold
  set early [dict get $latencies max]
  set late [dict get $latencies min]
  if {[llength $early] && [llength $late]} {
    emit registers $bus [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]] [llength $early]
  }
}

# Clock to output counts from the clock edge at the clock pin to the arrival at the output pin, with the derates.
proc output_figures {bus clock ports} {
  foreach {side figure sign} {max late 1 min early -1} {
    set worst ""
    foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} continue
      set start [[$end path] start_path]
      if {[[$start pin] is_top_level_port]} {
        error "$bus is reached from [get_full_name [$start pin]] through logic alone"
      }
      set value [$end data_arrival_time]
      if {$worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
        set worst [list $value [$end slack] [get_full_name [$end pin]] [get_full_name [$start pin]]]
      }
    }
    if {$worst eq ""} {
      emit $figure $bus none - - 0
      continue
    }
    lassign $worst value slack port startpoint
    set covered [emit_bits $figure $bus $ports $side [ps $value] [ps $slack] $sign]
    emit $figure $bus [ps $value] $port $startpoint $covered
  }
}

# Bits tied to a constant have no timing, which the tie value explains.
proc tied_bits {ports} {
  llength [lmap port $ports { if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} continue; set port }]
}

proc boundary_figures {} {
  dict for {bus spec} [buses] {
    lassign $spec direction clock ports
    set tied [tied_bits $ports]
    emit bus $bus $direction $clock [llength $ports] $tied
    if {$tied == [llength $ports]} continue
    if {$direction eq "input"} {
      input_figures $bus $clock $ports
    } else {
      output_figures $bus $clock $ports
    }
  }
}

# REGISTER WINDOWS
# {instance clock_pin} of every register, to find the clock pins of the registers that drive the outputs.
proc register_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] { dict set found [get_full_name [get_cells -of_objects $pin]] $pin }
  return $found
}

# Early and late arrival of the rising clock edge at a register's clock pin, in ps.
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}

proc window {label pins} {
  if {![llength $pins]} {
    emit registers $label none none 0
    return
  }
  set early {}
  set late {}
  foreach pin $pins {
    lassign [clock_arrival $pin] first last
    lappend early $first
    lappend late $last
  }
  emit registers $label [format %.2f [tcl::mathfunc::min {*}$early]] [format %.2f [tcl::mathfunc::max {*}$late]] [llength $pins]
}

proc register_windows {} {
  set clock_pins [register_clock_pins]

  # Launching registers of each output bus
  dict for {bus spec} [buses] {
    lassign $spec direction clock ports
    if {$direction ne "output" || [tied_bits $ports] == [llength $ports]} continue
    set pins {}
    foreach cell [get_fanin -to $ports -flat -startpoints_only -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $clock_pins $name]} { lappend pins [dict get $clock_pins $name] }
    }
    window $bus $pins
  }

  # Pass-through stages
  set stages {}
  dict for {name pin} $clock_pins {
    if {[regexp {^u_passthru\.(fwd|credit)_stage_([ab])\[} $name -> path stage]} { dict lappend stages ${path}_stage_$stage $pin }
  }
  foreach stage {fwd_stage_a fwd_stage_b credit_stage_a credit_stage_b} {
    if {![dict exists $stages $stage]} { error "no registers of u_passthru.$stage" }
    window u_passthru.$stage [dict get $stages $stage]
  }
}

# PORT SLEWS
proc port_slews {} {
  foreach port [signal_ports] {
    if {[get_property $port direction] ne "input"} continue
    emit slew [get_full_name $port] {*}[lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      format %.3f [get_property $port $property]
    }]
  }
}

# Each input takes the slew that the constraints' driving cell gave it in the first session.
proc apply_slews {file} {
  set stream [open $file]
  set count 0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slew"} continue
    lassign $fields - name max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
    incr count
  }
  close $stream
  if {!$count} { error "no slews in $file" }
}

# CONSTRAINTS
# The functional constraints, with the port budgets set against the clock edge rather than the mean arrival, which
# leaves the figures as they are and saves the search for the mean. Where the inputs take ramps, the driving cells
# are left out.
proc read_constraints {ramps} {
  set ::clock_tree_built 0
  if {$ramps} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
  }
  set here [pwd]
  cd $::env(BOUNDARY_ROOT)
  source $::env(BOUNDARY_SDC)
  cd $here
  set_propagated_clock [all_clocks]
}

# FLAT SESSION
# Each step loads the routed design at one corner with the sign-off's parasitics. The first step reads the slews
# that the constraints' driving cells give the inputs, and the second times the boundary with those slews as ramps.
proc load_flat {} {
  set_thread_count $::env(THREADS)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  foreach lib [concat $::env(BOUNDARY_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
  read_def $::env(BOUNDARY_DEF)
  read_constraints [expr {$::env(BOUNDARY_STEP) eq "figures"}]
  read_spef $::env(BOUNDARY_SPEF)
}

if {[info exists ::env(BOUNDARY_STEP)]} {
  load_flat
  set ::figures [open $::env(BOUNDARY_OUT).new w]
  emit corner $::env(BOUNDARY_CORNER)
  if {$::env(BOUNDARY_STEP) eq "slews"} {
    port_slews
  } else {
    apply_slews $::env(BOUNDARY_SLEWS)
    boundary_figures
    register_windows
  }
  emit end
  close $::figures
  file rename -force $::env(BOUNDARY_OUT).new $::env(BOUNDARY_OUT)
}
