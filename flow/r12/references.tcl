# PORT BUDGET REFERENCES
# The sign-off times each corner in a session of its own and counts the port budgets from the register nearest that
# corner's mean clock arrival. This flow times both corners in one session, where the constraints would take one
# register for both, up to 14 ps before the sign-off's at the fast corner. Every budget with a reference register
# is therefore set from the sign-off's choice instead: setup (-max) from the slow corner's, hold (-min) from the fast
# corner's. Before the tree there is no reference, and the budgets are left as written.
namespace eval ::port_reference {
  variable chosen {}
  variable setup_corner slow
  variable hold_corner fast
}

proc ::port_reference::nearest {clock corner} {
  variable chosen
  if {[dict exists $chosen $clock $corner]} { return [dict get $chosen $clock $corner] }
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} { error "no clock arrivals of $clock at the $corner corner" }
  set pins [dict get $found $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin time
  puts [format "REFERENCE %s %s %s at %.2f ps, mean %.2f ps over %d registers" $clock $corner $name $time $mean [dict size $pins]]
  dict set chosen $clock $corner $pin
  return $pin
}

proc ::port_reference::rewrite {arguments} {
  variable setup_corner
  variable hold_corner
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} { return $arguments }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set setup [expr {"-max" in $arguments}]
  set hold [expr {"-min" in $arguments}]
  if {$setup == $hold} { error "a budget with a reference register must name -max or -min alone: $arguments" }
  set corner [expr {$setup ? $setup_corner : $hold_corner}]
  lset arguments [expr {$at + 1}] [nearest $clock $corner]
  return $arguments
}

rename set_input_delay ::port_reference::set_input_delay
rename set_output_delay ::port_reference::set_output_delay
rename read_sdc ::port_reference::read_sdc
proc set_input_delay {args} { ::port_reference::set_input_delay {*}[::port_reference::rewrite $args] }
proc set_output_delay {args} { ::port_reference::set_output_delay {*}[::port_reference::rewrite $args] }
proc read_sdc {args} {
  set ::port_reference::chosen {}
  ::port_reference::read_sdc {*}$args
}
