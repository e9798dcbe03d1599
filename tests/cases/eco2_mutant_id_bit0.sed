# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: bit 0 of the ID's new value flipped (0x4E490003).
s/BLOCK_ID = 32'h4E49_0002;/BLOCK_ID = 32'h4E49_0003;/
