source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# Walk back from a clock pin through buffers, inverters and clock gates to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops in the fan-in of a pin, through at most three gates.
proc source_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth < 3 && ![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend found {*}[source_flops $input [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}

# Remove a net that nothing reads, with the buffer or tie cell that drives it.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term } else { return }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dangling $input }
  }
  odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "cannot trace the clock of [$inst getName]" }
  dict lappend flops $root $inst
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on a synchronizer's first stage, because the scan output would then become a second reader
# of the metastable node. Every flop with a flop of the other clock close in its data fan-in is treated as one.
set first_stages {}
dict for {root members} $flops {
  foreach inst $members {
    foreach source [source_flops [$inst findITerm D] 0] {
      if {![string match SDFH* [[$source getMaster] getName]]} continue
      if {[clock_root [$source findITerm CLK]] ne $root} { dict set first_stages [$inst getName] 1 }
    }
  }
}
puts "SCAN [dict size $first_stages] synchronizer first stages"

# CHAINS PER DOMAIN
# The pclk domain takes the top chain index, so that its scan ports can be timed against pclk.
set chain_count 24
set max_length 500
set domain_order {clk pclk}
foreach root [dict keys $flops] {
  if {$root ni $domain_order} { error "scan flops on unexpected clock $root" }
}
set pclk_chains [expr {int(ceil([llength [dict get $flops pclk]] / double($max_length)))}]
if {$pclk_chains != 1} { error "the pclk domain needs $pclk_chains chains; the constraints assume one" }
set chains_of [dict create clk [expr {$chain_count - $pclk_chains}] pclk $pclk_chains]

# ORDER BY LOCATION
# Flops are taken in columns of 10 um, south to north and back, and each domain's order is cut into equal chains.
proc location_key {inst} {
  lassign [$inst getLocation] x y
  set column [expr {$x / 10000}]
  set height [expr {$column % 2 ? -$y : $y}]
  return [list $column $height]
}

set chain_index 0
set lengths {}
foreach root $domain_order {
  set members [dict get $flops $root]
  set keyed [lmap inst $members { list {*}[location_key $inst] $inst }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set count [dict get $chains_of $root]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  if {$length > $max_length} { error "$root chains would hold $length flops" }
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    if {![llength $chain]} { error "chain $chain_index of $root is empty" }

    # End the chain on its last flop that is no first stage.
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stages [[lindex $chain $position] getName]]} break
    }
    if {$position < 0} { error "chain $chain_index holds only synchronizer stages" }
    set chain [list {*}[lreplace $chain $position $position] [lindex $chain $position]]

    # Stitch
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $chain_index" }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The buffers and tie cell that held the scan output low go with their nets.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} { remove_dangling $tied }
    $scan_out connect $previous
    lappend lengths "$chain_index:$root:[llength $chain]"
    incr chain_index
  }
}
puts "SCAN chains [join $lengths { }]"

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
