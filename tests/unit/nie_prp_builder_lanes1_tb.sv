// The PRP builder bench with one lane.
module nie_prp_builder_lanes1_tb;

  nie_prp_builder_tb #(.PRP_LANES(1)) bench ();

endmodule
