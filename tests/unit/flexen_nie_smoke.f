tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/fakeram_256x128.sv
tests/models/fakeram7_256x34.sv
-f rtl/files.f
tests/unit/flexen_nie_smoke_tb.sv
