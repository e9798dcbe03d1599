rtl/nie_cpl_merge.sv
tests/unit/nie_cpl_merge_tb.sv
