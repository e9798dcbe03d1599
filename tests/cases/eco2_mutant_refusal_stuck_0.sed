# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: the refusal stuck at 0.
s/^  assign write_refused = access_write$/  assign write_refused = 1'b0 \&\& access_write/
