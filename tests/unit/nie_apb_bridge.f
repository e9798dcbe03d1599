tests/models/ICGx1_ASAP7_75t_R.sv
rtl/nie_clock_gate.sv
rtl/nie_sync2.sv
rtl/nie_reset_sync.sv
rtl/nie_regs.sv
rtl/nie_apb_bridge.sv
tests/unit/nie_apb_bridge_tb.sv
