# Routes the nets of a metal-only change. They go first and keep to their guides' layers, and antennas are cured
# by metal bridges alone, because a diode or repeater would be a new cell.
detailed_route -output_drc $::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1 \
  -first_nets [dict keys $::touched] -no_timing -bridge_antennas
