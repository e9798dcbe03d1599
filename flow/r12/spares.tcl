source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SPARE CELLS
# A metal-only change needs gates near the logic it mends. Clusters stand on a grid of 28 by 24 um over the logic
# band below the macro row, spread evenly, so that every point of the band lies within about 20 um of one. The gates' inputs are
# tied low by the cluster's own tie cell, and the gates are kept from every repair. The two spare flops of each
# cluster stay free for the tree builder, which gives them the nearest leaf, and the scan stitch puts them on the
# chains with D tied low.
set cluster {
  INVx2_ASAP7_75t_R inv 2
  BUFx2_ASAP7_75t_R buf 2
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  AND2x2_ASAP7_75t_R and2 1
  OR2x2_ASAP7_75t_R or2 1
  AO22x1_ASAP7_75t_R mux 2
  AOI22x1_ASAP7_75t_R aoi22 1
  OAI21x1_ASAP7_75t_R oai21 1
  SDFHx1_ASAP7_75t_R flop 2
}
set pitch_x 28.0
set pitch_y 25.0

set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set band_top [expr {min($band_top, [[$inst getBBox] yMin])}] }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# The scan enable net of the swapped flops, which the spare flops join.
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set scan_enable [[$inst findITerm SE] getNet]; break }
}
set clock [[$block findBTerm clk] getNet]
if {$scan_enable eq "" || $scan_enable eq "NULL" || $clock eq "NULL"} { error "no scan enable or clock net to join the spare flops to" }

set columns [expr {int(ceil([$core dx] / ($pitch_x * $dbu)))}]
set rows [expr {int(ceil(($band_top - [$core yMin]) / ($pitch_y * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {($band_top - [$core yMin]) / double($rows)}]
set count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $step_y)}]

    # A point on a macro moves to the macro's nearer side.
    foreach box $macros {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 4 * $dbu : [$box xMax] + 4 * $dbu}]
    }

    set prefix [format "spare_c%02d_r%d" $column $row]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set step 0
    foreach {master kind number} $cluster {
      for {set k 0} {$k < $number} {incr k} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
        foreach term [$inst getITerms] {
          if {![$term isInputSignal]} continue
          switch [[$term getMTerm] getName] {
            CLK { $term connect $clock }
            SE { $term connect $scan_enable }
            SI {}
            default { $term connect $low }
          }
        }
        if {$kind eq "flop"} { [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_${k}_q] }
        incr step
        $inst setLocation [expr {$x + ($step % 6) * 1200}] [expr {$y + ($step / 6) * 1080}]
        $inst setPlacementStatus PLACED
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        incr count
      }
    }
    $low setDoNotTouch 1
  }
}
puts "SPARES $count cells in [expr {$columns * $rows}] clusters of $columns columns by $rows rows, band top at [expr {$band_top / double($dbu)}] um"

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
