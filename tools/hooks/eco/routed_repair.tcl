# Setup and hold of what the ECO added, on extracted wires. The release cells and nets are held, so only new cells
# are sized or added, and only their nets are routed again.
repair_routed_timing -rounds 2 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args {-for_timing}
check_wiring
