rtl/nie_cpl_scanner.sv
tests/unit/nie_cpl_scanner_tb.sv
