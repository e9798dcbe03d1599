tests/models/fakeram_256x128.sv
rtl/nie_sram_256x128.sv
rtl/nie_mem_pair.sv
rtl/nie_mem_banks.sv
rtl/nie_axi_slave.sv
tests/unit/nie_axi_slave_tb.sv
