# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: the ID left at release 1.2's value.
s/BLOCK_ID = 32'h4E49_0002;/BLOCK_ID = 32'h4E49_0001;/
