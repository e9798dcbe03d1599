rtl/nie_prp_builder.sv
tests/unit/nie_prp_builder_tb.sv
tests/unit/nie_prp_builder_lanes1_tb.sv
--timescale 1ns/1ps
