set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIB_FILES)

# SETTINGS
# Keep every register by its RTL name and polarity, so that equivalence and the sign-off register check can pair
# them, and so that constant or duplicate registers removed here do not move the outline after freeze.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Build each reset synchronizer alone, with its test bypass as its own mux. Merged into the logic behind it, the
# raw reset reached every register in functional mode, where case analysis on test_mode no longer cut it.
set_keep_hierarchy -ports nie_reset_sync

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist -flat $out_dir/synth.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
