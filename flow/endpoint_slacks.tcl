if {![info exists ::env(SLACKS_OUT)]} { error "SLACKS_OUT is not set" }

# Release 1.2's flow counts the port budgets from the sign-off's reference register of each corner.
set own_references [expr {[info exists ::env(FLOW_REFERENCES)] && $::env(FLOW_REFERENCES) eq "1"}]
if {$own_references} { source $::env(FLOW_DIR)/r12/references.tcl }
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# TIMING ON THE ROUTES
source $::env(ROUTER_HOOKS)/extract.tcl
if {$own_references} { read_sdc $::env(FLOW_SDC) }
report_worst_slack -max
report_worst_slack -min

# REFERENCE REGISTERS
# The port budgets count from one register clock pin per clock, which the constraints chose once for both corners
# and left in their budget variables.
set references {}
foreach clock [lsort [lmap object [get_clocks *] { get_name $object }]] {
  foreach variable {core_outside apb_outside} {
    if {![info exists ::$variable]} continue
    set budget [set ::$variable]
    if {[lindex $budget 1] ne $clock || [lsearch $budget -reference_pin] < 0} continue
    lappend references $clock [get_full_name [lindex $budget [expr {[lsearch $budget -reference_pin] + 1}]]]
  }
}

# WORST SLACK AT EVERY ENDPOINT
# An endpoint is listed once for each path group, so the worst of them is kept.
set out [open $::env(SLACKS_OUT) w]
puts $out "check\tcorner\tendpoint\tkind\tslack_ps\tstartpoint"
foreach {check side} {setup max hold min} {
  foreach corner {slow fast} {
    set worst [dict create]
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [expr {[$end slack] * 1e12}]
      if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
      if {[$pin is_top_level_port]} {
        set kind port
      } elseif {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        set kind macro
      } else {
        set kind register
      }
      dict set worst $name [list $slack $kind [get_full_name [get_property $end startpoint]]]
    }
    if {![dict size $worst]} { error "no $check endpoints at the $corner corner" }
    dict for {name facts} $worst {
      lassign $facts slack kind start
      puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%s" $check $corner $name $kind $slack $start]
    }
    puts "ENDPOINTS $check $corner [dict size $worst] from [llength $ends] path ends"
  }
}
foreach {clock pin} $references {
  puts $out "reference\tall\t$pin\t$clock\t\t"
}
close $out
puts "SLACKS written to $::env(SLACKS_OUT)"
