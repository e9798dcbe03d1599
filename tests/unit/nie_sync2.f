rtl/nie_sync2.sv
tests/unit/nie_sync2_tb.sv
