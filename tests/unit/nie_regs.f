tests/models/ICGx1_ASAP7_75t_R.sv
rtl/nie_clock_gate.sv
rtl/nie_sync2.sv
rtl/nie_regs.sv
tests/unit/nie_regs_tb.sv
