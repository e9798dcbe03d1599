# Mutant of ECO 2's nie_regs.sv for make eco2-mutant-cases: the refusal left out of the error.
s/ || ctrl_refused || write_refused;$/ || ctrl_refused;/
