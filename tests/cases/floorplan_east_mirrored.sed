/u_pair_cq\.u_sram_east\.u_macro fakeram_256x128/s/ N ;$/ FN ;/
