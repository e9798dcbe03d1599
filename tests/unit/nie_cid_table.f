tests/models/fakeram7_256x34.sv
rtl/nie_sram_256x34.sv
rtl/nie_cid_table.sv
tests/unit/nie_cid_table_tb.sv
