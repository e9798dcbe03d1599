# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: WINDOW_HI's compare inverted.
s/ \&\& (word_index != GLOBAL_WINDOW_HI))$/ \&\& (word_index == GLOBAL_WINDOW_HI))/
