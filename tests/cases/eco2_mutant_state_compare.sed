# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: STATE's compare inverted.
s/|| (in_drive \&\& (word_index == DRIVE_STATE)));$/|| (in_drive \&\& (word_index != DRIVE_STATE)));/
