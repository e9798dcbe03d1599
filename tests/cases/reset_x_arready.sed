/u_axi_slave\.arready_q\$_SDFF_PP0_ /,/;/ s/\.D([^)]*)/.D(1'bx)/
