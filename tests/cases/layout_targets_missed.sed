s/^\(u_mem_banks\.u_pair_cq\.u_sram_west\.u_macro\/clk\tsram\tclk\t[0-9.]*\t\)[0-9.]*$/\1371.0/
s/^\(u_passthru\.fwd_stage_b\[0\]\$_DFF_P_\/CLK\tpassthru\tclk\t[0-9.]*\t\)[0-9.]*$/\1340.0/
s/^\(hold[0-9]*\t[^\t]*\tCORE\t\)[0-9.]*$/\11.0/
2~2 s/_ASAP7_75t_[RL]\tCORE\t/_ASAP7_75t_SL\tCORE\t/
s/^\(u_axi_slave\.drv_wr_data\[7\]\$_DFFE_PP_\/CLK\tflop\tclk\t\)[0-9.]*\t[0-9.]*$/\1300.0\t344.0/
