/u_passthru\.fwd_stage_a\[0\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
