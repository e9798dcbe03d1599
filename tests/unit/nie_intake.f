rtl/nie_intake.sv
tests/unit/nie_intake_tb.sv
--timescale 1ns/1ps
