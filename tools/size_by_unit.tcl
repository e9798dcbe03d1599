set out_dir $::env(SIZE_OUT)
file mkdir $out_dir

# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIB_FILES)

# SETTINGS
# The same register policy as the main synthesis, with the units kept as modules only for counting. Logic is
# still optimised across their borders.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $::env(TOP) -parameter PRP_LANES=$::env(PRP_LANES) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
report_cell_usage > $out_dir/cell_usage.rpt
report_wns > $out_dir/wns.rpt
