# UNIT BENCHES
.PHONY: unit model-test bench-signoff mutants-signoff ci size-trial picture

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
	signoff run signoff/flexen_nie.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
ci:
	tests/ci_steps.sh

# SIZE TRIAL
# Cells by unit at each lane count, from a synthesis that keeps the units as modules.
SIZE_LANES := 1 2 3 4

size-trial:
	@for lanes in $(SIZE_LANES); do \
	  mkdir -p build/size/lanes$$lanes; \
	  $(call run_size_trial,build/size/lanes$$lanes,$$lanes); \
	done
	python3 scripts/size_by_unit.py $(foreach l,$(SIZE_LANES),build/size/lanes$(l)/cell_usage.rpt)

# LAYOUT PICTURE
# Another run is drawn by pointing PICTURE_DEF at its final DEF.
PICTURE_DEF ?= $(BUILD)/final.def
PICTURE_PNG ?= doc/images/layout.png

picture:
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURE_DEF) --png $(PICTURE_PNG) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
