# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: bit 0 of WINDOW_LO's number flipped in the refusal (3 for 2).
s/(in_global \&\& (word_index != GLOBAL_WINDOW_LO)/(in_global \&\& (word_index != 3'd3)/
