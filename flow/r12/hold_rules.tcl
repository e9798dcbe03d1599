# HOLD BUFFER PLACES
# A hold buffer between an input pin and its port buffer delays every load of the port, not only the one that needs
# it. The nets from the input pins to their port buffers are kept from the repairs, which then put the delay on the
# branch after the port buffer.
proc protect_port_nets {} {
  set count 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    incr count
  }
  puts "HOLD $count input port nets kept from the repairs"
}

# A hold buffer between a gate and its register delays every input of the gate. Where one input is a select or
# enable shared by eight or more such gates (s_axi_wvalid reaches all 256 write data registers), the select would
# pay for the data's hold. The nets from those gates to their registers are kept from the hold repair, which then
# puts the delay on the branch of the input that needs it. They are kept from the setup repair before it too, which
# adds hold buffers where its own moves break hold, and are freed again after both.
proc hold_select_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc protect_select_outputs {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { set net NULL; break }
      set gate [$driver getInst]
      if {![string match hold* [$gate getName]]} break
      set net [[$gate findITerm A] getNet]
    }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set gate [[$net getFirstOutput] getInst]
    set master [$gate getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} continue
    set inputs 0
    foreach term [$gate getITerms] { if {[$term isInputSignal]} { incr inputs } }
    if {$inputs >= 2} { dict set gates [$gate getName] $net }
  }
  set users {}
  dict for {name net} $gates {
    foreach term [[$block findInst $name] getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      dict lappend users [[hold_select_root [$term getNet]] getName] $name
    }
  }
  set ::protected_select_nets {}
  dict for {root names} $users {
    if {[llength [lsort -unique $names]] < 8} continue
    foreach name $names {
      set net [dict get $gates $name]
      if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend ::protected_select_nets $net }
    }
  }
  puts "HOLD [llength $::protected_select_nets] gate outputs behind shared selects kept from the hold repair"
}

proc release_select_outputs {} {
  foreach net $::protected_select_nets { $net setDoNotTouch 0 }
  set ::protected_select_nets {}
}
