source $::env(FLOW_DIR)/load.tcl

# RESISTANCE OF THE MESH
# The platform gives M8 and M9 no resistance, which stops the drop analysis. Their values are the extraction
# rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# STATIC DROP
# The supplies enter over the M9 straps, which are the block's pins.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
