rtl/nie_sync2.sv
rtl/nie_reset_sync.sv
rtl/nie_clock_gate.sv
rtl/nie_sram_256x128.sv
rtl/nie_sram_256x34.sv
rtl/nie_mem_pair.sv
rtl/nie_passthru.sv
rtl/nie_apb_bridge.sv
rtl/nie_regs.sv
rtl/nie_intake.sv
rtl/nie_prp_builder.sv
rtl/nie_cid_table.sv
rtl/nie_mem_banks.sv
rtl/nie_axi_slave.sv
rtl/nie_cpl_scanner.sv
rtl/nie_cpl_merge.sv
rtl/nie_doorbell.sv
rtl/flexen_nie.sv
