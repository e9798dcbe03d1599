set stage_input_netlist $::env(SYNTH_NETLIST)
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# AREA ON THE SCAN NETLIST
# The flops are swapped to scan flops after this step, so each one is counted at its scan twin's size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# MACRO ROW
set pair_names {prp0 prp1 cq sq0 sq1 sq2 sq3}
set large_width 16.72
set large_height 84.0
set channel_width 7.0
set pair_gap 1.0
set row_length [expr {14 * $large_width + 7 * $channel_width + 6 * $pair_gap}]
set strip_min 14.0

# OUTLINE
# The core was fixed at the RTL freeze, so a netlist that no longer fits it stops here.
set site_width 0.054
set row_height 0.27
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error "the core of $core_width x $core_height um is not a whole number of sites and rows"
}

# Rows come in multiples of eight, so that the macro row's south edge falls on the M4 track pitch and the macros
# stay flush with the north edge after place_macro snaps them to the tracks.
if {$rows % 8} {
  error "the core has $rows rows, not a multiple of eight"
}
if {$core_width < $row_length + 2 * $strip_min} {
  error [format "the macro row needs a core of %.2f um, wider than %.2f um" [expr {$row_length + 2 * $strip_min}] $core_width]
}
set start_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$start_util > $::env(MAX_START_UTIL)} {
  error [format "cells of %.1f um2 and macros of %.1f um2 fill %.1f%% of the fixed core, over the limit of %.1f%%" \
    $cell_area $macro_area [expr {100 * $start_util}] [expr {100 * $::env(MAX_START_UTIL)}]]
}
set core_space $::env(CORE_MARGIN_UM)
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(ROUTER_HOOKS)/tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set strip [expr {($core_width - $row_length) / 2}]
puts [format "FLOORPLAN core %.3f x %.3f um, aspect %.3f, strips %.3f um" $core_width $core_height [expr {$core_width / $core_height}] $strip]
puts [format "FLOORPLAN cells %.1f um2 (scan), macros %.1f um2, utilization %.2f%%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# PLACE THE PAIRS
# The west macro of each pair is mirrored so that both pin edges face the shared channel.
set macro_y [expr {$core_ury - $large_height}]
set x [expr {$core_llx + $strip}]
set pair_gaps {}
set channels {}
foreach pair $pair_names {
  set west [find_macro fakeram_256x128 "*u_pair_$pair.u_sram_west.u_macro"]
  set east [find_macro fakeram_256x128 "*u_pair_$pair.u_sram_east.u_macro"]
  place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation MY
  set west_box [$west getBBox]
  set channel_llx [expr {[$west_box xMax] / double($dbu)}]
  place_macro -macro_name [$east getName] -location [list [expr {$channel_llx + $channel_width}] $macro_y] -orientation R0
  set east_box [$east getBBox]
  lappend channels [list $pair $channel_llx [expr {[$east_box xMin] / double($dbu)}]]
  set x [expr {[$east_box xMax] / double($dbu) + $pair_gap}]
  lappend pair_gaps [expr {[$east_box xMax] / double($dbu)}]
}
set pair_gaps [lrange $pair_gaps 0 end-1]

# PLACE THE CID TABLE
# The two small macros face each other over a channel of their own, west in the logic band beside the intake.
set small_width 8.93
set small_height 42.0
set cid_x [expr {$core_llx + $strip + 24.0}]
set cid_y [expr {$core_lly + ($macro_y - $core_lly - $small_height) / 2}]
set bank0 [find_macro fakeram7_256x34 "*u_cid_table.u_bank0.u_macro"]
set bank1 [find_macro fakeram7_256x34 "*u_cid_table.u_bank1.u_macro"]
place_macro -macro_name [$bank0 getName] -location [list $cid_x $cid_y] -orientation MY
set bank0_urx [expr {[[$bank0 getBBox] xMax] / double($dbu)}]
place_macro -macro_name [$bank1 getName] -location [list [expr {$bank0_urx + $channel_width}] $cid_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
cut_rows -halo_width_x 0.54 -halo_width_y 1.08 -row_min_width 2.0

# The one-micron gaps between pairs hold only supply stacks, so no cell may sit there.
foreach gap_llx $pair_gaps {
  set blockage [odb::dbBlockage_create $block [expr {round($gap_llx * $dbu)}] [expr {round($macro_y * $dbu)}] \
    [expr {round(($gap_llx + $pair_gap) * $dbu)}] [expr {round($core_ury * $dbu)}]]
}

# The channels carry each macro's 128 read and 128 write wires down to the band, and a cell there would take the
# tracks that reach them. Their rows are removed up to the top of the write pins. The rows above, beside the address
# and clock pins, stay for the clock buffers and the hold buffers of those pins.
set pin_zone_top [expr {$macro_y + 74.5}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($pin_zone_top * $dbu)} continue
  foreach channel $channels {
    lassign $channel pair channel_llx channel_urx
    if {[$box xMin] >= round(($channel_llx - 1) * $dbu) && [$box xMax] <= round(($channel_urx + 1) * $dbu)} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# The rows left at the top of each channel are kept from the placer by a soft blockage, which the legalizer still
# fills. Logic drawn there by the write pins below would leave no room for the macros' clock buffers.
foreach channel $channels {
  lassign $channel pair channel_llx channel_urx
  set blockage [odb::dbBlockage_create $block [expr {round($channel_llx * $dbu)}] [expr {round($pin_zone_top * $dbu)}] \
    [expr {round($channel_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
  $blockage setSoft
}

# PINS
set band_top [expr {$macro_y - 1}]
set centre [expr {($core_llx + $core_urx) / 2}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  if {![llength $names]} { error "no port matches $patterns" }
  return $names
}

# The pass-through takes the upper half of the row. Its M6 segment over the macros then stays clear of the read
# wires, which leave the channels over the lower 37 um of the macros, where the read pins are.
set passthru_low [expr {$core_ury - 42}]
set_io_pin_constraint -pin_names [port_names {pt_in_data[*] pt_cr_out[*]}] -region left:[expr {$passthru_low}]-[expr {$core_ury - 1}]
set_io_pin_constraint -pin_names [port_names {pt_out_data[*] pt_cr_in[*]}] -region right:[expr {$passthru_low}]-[expr {$core_ury - 1}]
set_io_pin_constraint -pin_names [port_names {rc_*}] -region left:[expr {$core_lly + 1}]-$band_top
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region bottom:[expr {$centre - 75}]-[expr {$centre + 75}]
set_io_pin_constraint -pin_names [port_names {m_axi_*}] -region bottom:[expr {$centre + 80}]-[expr {$centre + 130}]

set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region top:[expr {$core_llx + 1}]-[expr {$core_llx + $strip - 1}]
set_io_pin_constraint -pin_names [port_names {scan_in[*] scan_out[*] test_mode}] -region top:[expr {$core_urx - $strip + 1}]-[expr {$core_urx - 1}]

# The core clock, its reset and the scan enable enter at the mouth of the channel nearest the centre.
set centre_channel [lindex $channels 3]
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en}] -region top:[expr {[lindex $centre_channel 1] + 0.5}]-[expr {[lindex $centre_channel 2] - 0.5}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
