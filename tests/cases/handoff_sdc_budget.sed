s/^set_input_delay -clock clk -max \[expr {500 + \$clock_late(clk)}\] \$passthru_in$/set_input_delay -clock clk -max [expr {490 + $clock_late(clk)}] $passthru_in/
