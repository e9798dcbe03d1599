# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: bit 0 of WINDOW_HI's number flipped in the refusal (2 for 3).
s/ \&\& (word_index != GLOBAL_WINDOW_HI))$/ \&\& (word_index != 3'd2))/
