# PARASITICS OF THE HAND-OFF
# The views count on the same extraction as the sign-off, the kit's pattern rules read by OpenRCX. The router's own
# extraction gives most nets 4 to 24% more capacitance, and views written on it missed flat timing by up to 40 ps.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The kit gives cut resistance only as the estimate's kilohms in setRC.tcl, so the cut layers take it in ohms here.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
