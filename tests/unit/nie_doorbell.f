rtl/nie_doorbell.sv
tests/unit/nie_doorbell_tb.sv
