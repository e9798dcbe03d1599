# LIBRARIES OF ONE CORNER
# Each corner is timed in a session of its own, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and hides hold at the parent.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }

# DESIGN ON THE HAND-OFF SPEF
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)
source $::env(ROUTER_HOOKS)/view_model.tcl
