source $::env(FLOW_DIR)/view_session.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUTPUT)_$::env(VIEW_CORNER).lib

# VIEWS OF THE SLOW SESSION
if {$::env(VIEW_CORNER) eq "slow"} {
  write_verilog $::env(VIEW_OUTPUT).v
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT).unordered.lef
}
