# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: the refusal taken on reads too (its write term left out).
s/^  assign write_refused = access_write$/  assign write_refused = 1'b1/
