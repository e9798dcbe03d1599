source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PINS OF RELEASES 1.0 AND 1.1
# Release 1.2 takes release 1.1's place in the chip, so every signal pin is put exactly where release 1.0's
# floorplan put it, which ECO 1 kept. The pin placer would place them afresh for the new netlist.
set text [read [open $::env(PIN_SOURCE_DEF)]]
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} { error "$::env(PIN_SOURCE_DEF) has no PINS section" }
set placed 0
foreach record [split [string range $text $start $end] ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $record -> name]} continue
  if {[string match "*+ SPECIAL*" $record]} continue
  if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
      $record -> layer x1 y1 x2 y2 x y orient]} {
    error "cannot read the pin $name in $::env(PIN_SOURCE_DEF)"
  }
  if {$orient ne "N"} { error "pin $name has orientation $orient" }
  set name [string map {"\\" ""} $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "$name of $::env(PIN_SOURCE_DEF) is no port of this design" }
  foreach bpin [$port getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr placed
}
set signal 0
foreach port [$block getBTerms] { if {[[$port getNet] getSigType] ni {POWER GROUND}} { incr signal } }
if {$placed != $signal} { error "$placed pins taken from $::env(PIN_SOURCE_DEF) for $signal signal ports" }
puts "PINS $placed signal pins placed as in $::env(PIN_SOURCE_DEF)"

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
