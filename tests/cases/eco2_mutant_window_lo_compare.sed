# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: WINDOW_LO's compare inverted.
s/(in_global \&\& (word_index != GLOBAL_WINDOW_LO)/(in_global \&\& (word_index == GLOBAL_WINDOW_LO)/
