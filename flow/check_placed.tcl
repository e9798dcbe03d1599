source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CHECK macro [$inst getName] is [$inst getPlacementStatus]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK macro [$inst getName] leaves the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CHECK macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "CHECK [llength $macros] macros"

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "CHECK [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}

if {$faults} { error "$faults placement faults" }
puts "CHECK passed"
