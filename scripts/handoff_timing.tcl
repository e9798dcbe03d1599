# LIBRARIES AND NETLIST
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

# CONSTRAINTS
# The SDC is read ahead of the parasitics, as the sign-off reads its own.
set flexen_nie_corner $::env(HANDOFF_CORNER)
source $::env(HANDOFF_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# A driver with no load may go without parasitics, as the unused carry outputs and unread inputs do.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "handoff_timing: cannot read the annotation report:\n$annotation"
}
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} { set net [get_nets -quiet $name] }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] 
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    error "handoff_timing: $::env(HANDOFF_SPEF) has no parasitics for $name, which drives a load"
  }
}
if {$listed < $unannotated} { error "handoff_timing: the annotation report lists $listed of $unannotated drivers" }

# REGISTER ARRIVALS
# Early and late arrival of the clock's rising edge at each register listed, in ps.
set registers [open $::env(HANDOFF_REGISTERS)]
set table [open $::env(HANDOFF_OUT).arrivals w]
foreach line [split [string trim [read $registers]] \n] {
  lassign [split $line \t] clock register
  set pin [get_pins -quiet $register]
  if {[llength $pin] != 1} { error "handoff_timing: no single pin $register" }
  puts $table [join [list $clock $register [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $registers
close $table

# ENDPOINT SLACKS
# The worst path to each endpoint, in ps.
if {$::env(HANDOFF_SLACKS) eq "1"} {
  set table [open $::env(HANDOFF_OUT).new w]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $end startpoint]]
      set stop [get_full_name [get_property $end endpoint]]
      puts $table [join [list $side $stop $start [format %.4f [get_property $end slack]]] \t]
    }
  }
  close $table
  file rename -force $::env(HANDOFF_OUT).new $::env(HANDOFF_OUT)
}
