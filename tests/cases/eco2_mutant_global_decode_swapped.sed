# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: the global decode taken for the drive decode in the refusal.
s/^\( *\)\&\& ((in_global \&\& (word_index != GLOBAL_WINDOW_LO)/\1\&\& ((in_drive \&\& (word_index != GLOBAL_WINDOW_LO)/
