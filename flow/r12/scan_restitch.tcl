# Sourced by the tree stage once the leaves are final. The chains keep their ports and their split by clock, and
# are stitched again so that a shift path runs between flops of one leaf wherever it can, since the capture clock
# of a neighbour on another leaf came up to 56 ps after the launch and each such input took hold buffers.
set block [ord::get_db_block]

proc restitch_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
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

# Buffers left driving nothing go with their nets.
proc restitch_remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term } else { return }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} { restitch_remove_dangling $input }
  }
  odb::dbNet_destroy $net
}

# CHAIN ENDS
# Each chain starts at the net behind its scan_in port buffer and ends at the input of its scan_out port buffer.
set heads {}
set tails {}
for {set chain 0} {$chain < 24} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer ""
  foreach term [$port_net getITerms] { if {[$term isInputSignal]} { set buffer [$term getInst] } }
  if {$buffer eq ""} { error "scan_in\[$chain\] has no port buffer" }
  lappend heads [[$buffer findITerm Y] getNet]
  set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { error "scan_out\[$chain\] has no port buffer" }
  lappend tails [[$driver getInst] findITerm A]
}

# UNSTITCH
set flops {}
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [restitch_clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} { error "cannot trace the clock of [$inst getName]" }
  dict lappend flops $root $inst
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} { dict set old_nets [[$si getNet] getName] [$si getNet] }
  $si disconnect
}
foreach tail $tails {
  if {[$tail getNet] ne "NULL"} { dict set old_nets [[$tail getNet] getName] [$tail getNet] }
  [$tail getInst] setDoNotTouch 0
  $tail disconnect
}
set removed [llength [$block getInsts]]
foreach net [dict values $old_nets] {
  if {[$block findNet [$net getName]] ne "NULL"} { restitch_remove_dangling $net }
}
set removed [expr {$removed - [llength [$block getInsts]]}]

# SYNCHRONIZER FIRST STAGES
# A flop whose D is reached from a flop of the other clock within three gates may be a synchronizer's first stage,
# and no chain ends on one.
proc restitch_sources {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} { return [list $inst] }
  if {$depth >= 3 || [$master isBlock]} { return {} }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend found {*}[restitch_sources $input [expr {$depth + 1}]] }
  }
  return $found
}
set first_stages {}
dict for {root members} $flops {
  foreach inst $members {
    foreach source [restitch_sources [$inst findITerm D] 0] {
      if {![string match SDFH* [[$source getMaster] getName]]} continue
      if {[restitch_clock_root [$source findITerm CLK]] ne $root} { dict set first_stages [$inst getName] 1 }
    }
  }
}

# REGISTERS FEEDING THE MACROS
# Where the layout asks for it (SCAN_ENDS_OFF_FEEDING), no chain begins or ends on a register that feeds a macro.
# The ECO stage moves those into their late window after the chains are made, and a chain end is a port register
# of scan_in or scan_out, which must stay near the mean arrival.
set feeding_ends {}
if {[info exists ::env(SCAN_ENDS_OFF_FEEDING)] && $::env(SCAN_ENDS_OFF_FEEDING) eq "1"} {
  foreach pin [dict get $groups feeding] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} { dict set feeding_ends [$inst getName] 1 }
  }
  puts "SCAN [dict size $feeding_ends] registers feeding the macros kept from the chain ends"
}

# ORDER ALONG THE LEAVES
# Leaves are taken in columns of 20 um by the place of their driver, south to north and back, the leaves of one
# parent buffer together, and the flops of a leaf in columns of 5 um in the same way.
proc restitch_snake {x y width} {
  set column [expr {int($x / $width)}]
  list $column [expr {$column % 2 ? -$y : $y}]
}
set chain_count 24
set max_length 500
set order {}
foreach root {clk pclk} {
  set by_leaf {}
  foreach inst [dict get $flops $root] { dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst }
  set leaves {}
  dict for {leaf members} $by_leaf {
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    set parent [[[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet] getFirstOutput]
    set parent_inst [expr {$parent eq "NULL" ? $driver : [$parent getInst]}]
    lassign [$parent_inst getLocation] parent_x parent_y
    lassign [$driver getLocation] x y
    lappend leaves [list {*}[restitch_snake $parent_x $parent_y 20000] [$parent_inst getName] {*}[restitch_snake $x $y 20000] $leaf]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 [lsort -integer -index 4 $leaves]]]]]
  set ordered {}
  foreach entry $sorted {
    set keyed {}
    foreach inst [dict get $by_leaf [lindex $entry 5]] {
      lassign [$inst getLocation] x y
      lappend keyed [list {*}[restitch_snake $x $y 5000] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  }
  dict set order $root $ordered
}

# STITCH
# The pclk domain keeps the top chain, as the constraints time its ports against pclk.
proc restitch_arrival {inst} { nominal_arrival [get_pins [$inst getName]/CLK] }
estimate_parasitics -placement
set restitch_means {}
foreach root {clk pclk} {
  set sum 0.0
  foreach inst [dict get $flops $root] { set sum [expr {$sum + [restitch_arrival $inst]}] }
  dict set restitch_means $root [expr {$sum / [llength [dict get $flops $root]]}]
}
set chain_index 0
set lengths {}
set same_leaf 0
foreach {root count} {clk 23 pclk 1} {
  set ordered [dict get $order $root]
  set restitch_mean [dict get $restitch_means $root]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  if {$length > $max_length} { error "$root chains would hold $length flops" }
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    if {![llength $chain]} { error "chain $chain_index of $root is empty" }
    # The first and last flops of a chain are port registers of scan_in and scan_out, so of the last and the
    # first 24 each chain takes the one clocked nearest the mean arrival, and no synchronizer stage as its last.
    # Where the last 24 are all such stages, the last flop that is none ends the chain.
    set last ""
    set best 1e9
    for {set position [expr {[llength $chain] - 1}]} {$position >= max(0, [llength $chain] - 24)} {incr position -1} {
      set inst [lindex $chain $position]
      if {[dict exists $first_stages [$inst getName]] || [dict exists $feeding_ends [$inst getName]]} continue
      set offset [expr {abs([restitch_arrival $inst] - $restitch_mean)}]
      if {$offset < $best} { set best $offset; set last $position }
    }
    for {set position [expr {[llength $chain] - 1}]} {$last eq "" && $position >= 0} {incr position -1} {
      set name [[lindex $chain $position] getName]
      if {![dict exists $first_stages $name] && ![dict exists $feeding_ends $name]} { set last $position }
    }
    if {$last eq ""} { error "chain $chain_index holds only synchronizer stages" }
    set chain [list {*}[lreplace $chain $last $last] [lindex $chain $last]]
    set first ""
    set best 1e9
    for {set position 0} {$position < min(24, [llength $chain] - 1)} {incr position} {
      if {[dict exists $feeding_ends [[lindex $chain $position] getName]]} continue
      set offset [expr {abs([restitch_arrival [lindex $chain $position]] - $restitch_mean)}]
      if {$offset < $best} { set best $offset; set first $position }
    }
    for {set position 0} {$first eq "" && $position < [llength $chain] - 1} {incr position} {
      if {![dict exists $feeding_ends [[lindex $chain $position] getName]]} { set first $position }
    }
    if {$first eq ""} { error "chain $chain_index holds only registers feeding the macros" }
    set chain [list [lindex $chain $first] {*}[lreplace $chain $first $first]]
    set previous [lindex $heads $chain_index]
    set previous_leaf ""
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} { incr same_leaf }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    [lindex $tails $chain_index] connect $previous
    [[lindex $tails $chain_index] getInst] setDoNotTouch 1
    lappend lengths "$chain_index:$root:[llength $chain]"
    incr chain_index
  }
}
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
puts "SCAN chains along the leaves [join $lengths { }]"
puts "SCAN $same_leaf of $total shift paths within one leaf, $removed buffers of the old chains removed"
