s/^set core_outside \[at_mean_arrival clk\]$/set core_outside [list -clock clk -reference_pin [get_pins {u_cpl_scanner.flushing[6]$_SDFFE_PP0P_\/CLK}]]/
