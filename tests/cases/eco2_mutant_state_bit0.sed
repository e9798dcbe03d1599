# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: bit 0 of STATE's number flipped in the refusal (0 for 1).
s/|| (in_drive \&\& (word_index == DRIVE_STATE)));$/|| (in_drive \&\& (word_index == 3'd0)));/
