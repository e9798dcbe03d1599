source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 PITCH
# The M9 straps repeat five times a pair, and the first pair of straps lies one micron inside the first channel.
# Every channel then holds a strap of each net, which the short rows at its top need.
set core [$block getCoreArea]
set west_edges {}
foreach inst [$block getInsts] {
  if {[string match *u_sram_west.u_macro [$inst getName]]} { lappend west_edges [[$inst getBBox] xMax] }
}
set west_edges [lsort -integer $west_edges]
set pair_pitch [expr {([lindex $west_edges end] - [lindex $west_edges 0]) / double([llength $west_edges] - 1) / $dbu}]
set strap_pitch [expr {round($pair_pitch / 5 * 1000) / 1000.0}]
set strap_offset [expr {fmod(([lindex $west_edges 0] - [$core xMin]) / double($dbu) + 1.0, $strap_pitch)}]
puts [format "PDN M9 pitch %.3f um, offset %.3f um" $strap_pitch $strap_offset]

# CORE GRID
# The M9 straps are the block's supply pins. Rails on M1 and M2 reach them through stacks of four cuts, so that a
# stack takes about five tracks of each layer from M3 to M7 instead of the strap's full width.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.8 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# The V6 cuts of a stack at the default pitch break the cut spacing rule.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch 0.078

# MACRO GRID
# The macros' supply pins are horizontal M4 bars. M5 straps join them and stack up to M8 straps over each macro.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x34} -halo {0.5 0.5 0.5 0.5} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
# The stack from an M5 strap to a 1.6 um M8 strap is cut to six rows, because M6 and M7 pads as tall as the M8
# strap break the maximum width of those layers.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# Vias between the M8 and M9 straps at the default cut pitch break the cut spacing rule.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# M8 STRAPS OVER THE LOGIC BAND
# The grid generator stops on M8 straps in the core grid, because it takes the bands between them for channels
# that the rails cannot reach. These straps are drawn here instead. Each lies centred on a rail of its own net, so
# that it lands on that rail's stacks under every M9 strap of the net and clears the other net's stacks by 0.1 um.
set rail_pitch [expr {round(0.27 * $dbu)}]
set half_width [expr {round(0.144 * $dbu)}]
set clearance [expr {round(1.5 * $dbu)}]
set row_bottom [$core yMax]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set band_top [expr {$row_bottom - $clearance}]
set layer [[ord::get_db_tech] findLayer M8]
set count 0

# A piece shorter than two M9 pitches may cross no strap of its own net, and would float.
set shortest [expr {round(16.0 * $dbu)}]

# VDD rails lie on odd multiples of the half row from the core's edge, VSS rails on even ones.
foreach net_name {VDD VSS} first_rail {11 32} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set rail $first_rail} {1} {incr rail 40} {
    set y [expr {[$core yMin] + $rail * $rail_pitch}]
    if {$y + $half_width > $band_top} break
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach box $keep_outs {
      lassign $box llx lly urx ury
      if {$y + $half_width < $lly || $y - $half_width > $ury} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece start end
        if {$end <= $llx || $start >= $urx} { lappend cut $piece; continue }
        if {$start < $llx} { lappend cut [list $start $llx] }
        if {$end > $urx} { lappend cut [list $urx $end] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$end - $start < $shortest} continue
      odb::dbSBox_create $wire $layer $start [expr {$y - $half_width}] $end [expr {$y + $half_width}] STRIPE
      incr count
    }
  }
}
puts "PDN $count M8 straps over the logic band"

check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
