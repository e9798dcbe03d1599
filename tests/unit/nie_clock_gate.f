tests/models/ICGx1_ASAP7_75t_R.sv
rtl/nie_clock_gate.sv
tests/unit/nie_clock_gate_tb.sv
