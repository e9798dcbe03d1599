rtl/nie_passthru.sv
tests/unit/nie_passthru_tb.sv
