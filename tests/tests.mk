# UNIT BENCHES
.PHONY: unit model-test bench-signoff mutants-signoff ci

unit:
	tests/unit/run.sh

# REFERENCE MODEL
model-test:
	python3 -m pytest -q model

# TOP-LEVEL BENCH
# Design and bench checks of the sign-off, in a folder of their own.
bench-signoff:
	signoff run signoff/flexen_nie.toml --only lock,design,bench --out build/signoff/bench

mutants-signoff:
	signoff run signoff/flexen_nie.toml --only lock,design,bench,mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
ci:
	tests/ci_steps.sh
