source $::env(FLOW_DIR)/load.tcl

# LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7

# PASS-THROUGH FENCES
# Each pass-through stage sits in the strip beside its pins, at the height of the macro row, so that the only long
# wire is the stage-to-stage segment over the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_llx [$core xMax]
set row_urx [$core xMin]
set row_lly [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set row_llx [expr {min($row_llx, [$box xMin])}]
  set row_urx [expr {max($row_urx, [$box xMax])}]
  set row_lly [expr {min($row_lly, [$box yMin])}]
}
set halo [expr {round(1.0 * $dbu)}]
set strips [dict create \
  west [list [$core xMin] $row_lly [expr {$row_llx - $halo}] [$core yMax]] \
  east [list [expr {$row_urx + $halo}] $row_lly [$core xMax] [$core yMax]]]
set stages [dict create \
  west {fwd_stage_a 288 credit_stage_b 8} \
  east {fwd_stage_b 288 credit_stage_a 8}]

dict for {side members} $stages {
  set region [odb::dbRegion_create $block passthru_$side]
  odb::dbBox_create $region {*}[dict get $strips $side]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region passthru_$side]
  dict for {stage width} $members {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match "*u_passthru.$stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found != $width} { error "expected $width flops of u_passthru.$stage, found $found" }
  }
}

# PLACEMENT
# The timing-driven passes buffer on a placement that is still spreading, and release 1.0 kept 6,429 of those
# buffers. Here they are taken back, and the repairs after legalizing buffer what the placed design needs.
global_placement -keep_resize_below_overflow 0 -timing_driven -routability_driven -routability_target_rc_metric 0.85 -routability_max_inflation_ratio 4 \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
