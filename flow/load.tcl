# LIBRARIES
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
# Setup is timed at the slow corner, and hold at both, because the pass-through's port inputs miss hold at the
# fast corner first. The macros have their typical view at both.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# DESIGN
if {[info exists stage_input_netlist]} {
  read_verilog $stage_input_netlist
  link_design $::env(TOP)
} else {
  read_db $::env(STAGE_INPUT)
}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
