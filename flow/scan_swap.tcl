source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# EXCLUSIONS
# The reset synchronizers stay plain flops. In test mode they are bypassed, and shifting through them would
# toggle the resets of the whole domain. Each is found by its second stage, whose name no other flop shares.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }
set excluded_prefixes {}
foreach inst [$block getInsts] {
  if {[regexp "^(.*)\\.$::env(RESET_SYNC_STAGE)" [plain_name $inst] -> prefix]} {
    lappend excluded_prefixes "$prefix."
  }
}
if {[llength $excluded_prefixes] != 2} {
  error "expected two reset synchronizers, found [llength $excluded_prefixes]: $excluded_prefixes"
}

# SWAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  set skip 0
  foreach prefix $excluded_prefixes {
    if {[string first $prefix [plain_name $inst]] == 0} { set skip 1 }
  }
  if {$skip} { lappend kept $name; continue }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    if {[string match ICG* [$master getName]]} continue
    error "no scan twin for $name ([$master getName])"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is unconnected" }
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN swapped $swapped flops, left [llength $kept] plain: [join $kept { }]"

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
