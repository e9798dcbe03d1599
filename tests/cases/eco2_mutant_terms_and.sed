# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: the OR of the global and drive terms made an AND.
s/^\( *\)|| (in_drive \&\& (word_index == DRIVE_STATE)));$/\1\&\& (in_drive \&\& (word_index == DRIVE_STATE)));/
