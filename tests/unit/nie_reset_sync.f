rtl/nie_reset_sync.sv
tests/unit/nie_reset_sync_tb.sv
