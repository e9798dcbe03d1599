# LIBRARIES OF ONE CORNER
# Each corner's timing view is written in a session of its own, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold at the parent.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }

# DESIGN
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(ROUTER_HOOKS)/view_model.tcl

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUTPUT)_$::env(VIEW_CORNER).lib

# VIEWS OF THE SLOW SESSION
if {$::env(VIEW_CORNER) eq "slow"} {
  write_verilog $::env(VIEW_OUTPUT).v
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT).unordered.lef
}
