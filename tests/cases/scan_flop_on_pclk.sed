/u_passthru\.fwd_stage_a\[0\]\$_DFF_P_ /,/;/ s/\.CLK([^)]*)/.CLK(pclk)/
