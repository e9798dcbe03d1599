# Self-test of make eco2-mutant-cases: a change to a comment of nie_regs.sv, which no run can catch, so that
# the check must report that the run passed.
s/^  \/\/ A write to a register without a writable bit ends with an error and changes nothing\.$/  \/\/ A refused write ends with an error and changes nothing./
