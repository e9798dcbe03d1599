// The PRP builder bench with four lanes.
module nie_prp_builder_lanes4_tb;

  nie_prp_builder_tb #(.PRP_LANES(4)) bench ();

endmodule
