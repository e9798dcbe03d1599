tests/models/fakeram_256x128.sv
rtl/nie_sram_256x128.sv
rtl/nie_mem_pair.sv
rtl/nie_mem_banks.sv
tests/unit/nie_mem_banks_tb.sv
