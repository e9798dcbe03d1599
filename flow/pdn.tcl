source $::env(FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join the M9 straps through stacked vias, so M3 to M7 stay free for signals. The M8 straps
# live in the macro grid, because pdngen takes the bands between horizontal M8 straps over horizontal rails for
# unconnected channels and stops.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.8 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# MACRO GRID
# The macros' supply pins are horizontal M4 bars. M5 straps join them and stack up to the M8 mesh.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x34} -halo {0.5 0.5 0.5 0.5} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8}
# Vias between the M8 and M9 straps at the default cut pitch break the cut spacing rule.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
