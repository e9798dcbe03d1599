source $::env(FLOW_DIR)/load.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ROUTER_HOOKS)/extract.tcl

# ARRIVALS
# The latest arrival at SS on every net that a cell drives, and the required time at each changed register's
# data pin, for the choice of nets that the change may start from.
set out [open $::env(ARRIVALS_OUTPUT) w]
foreach register [split $::env(ECO_REGISTERS)] {
  if {$register eq ""} continue
  set pin [get_pins -of_objects [get_cells $register*] -filter "name == D"]
  puts $out "required\t$register\t[format %.2f [get_property $pin required_max]]"
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    puts $out "arrival\t[[$term getNet] getName]\t[format %.2f $arrival]"
  }
}
close $out
