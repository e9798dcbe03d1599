source $::env(FLOW_DIR)/load.tcl

# LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7

# PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
