# UNIT BENCHES
.PHONY: unit model-test bench-signoff mutants-signoff bench-bound-test ci size-trial picture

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

# BENCH BOUND SELF-TEST
# Each bound that the bench checks must fail its run on a copy of the RTL with one
# mutant applied from tests/cases. The copy has a timescale file first, as the
# bench has none of its own.
BOUND_TEST_DIR = $(BUILD)/bound_test
BENCH_FILES := tb/nie_tb_pkg.sv tb/nie_axi_txn.sv tb/nie_passthru_check.sv tb/flexen_nie_tb.sv
BENCH_MODELS := tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram_256x128.sv tests/models/fakeram7_256x34.sv

# $(call bench_run,DIR,RTL_DIR,BENCH_FILES,RUN,LOG): the top-level bench in the simulator, on the RTL in RTL_DIR,
# behind the timescale file in DIR
define bench_run
$(UNIT_SIM) $(1)/timescale.sv $(BENCH_MODELS) $(patsubst rtl/%,$(2)/%,$(shell cat rtl/files.f)) $(3) \
  --top flexen_nie_tb +test=$(4) > $(5) 2>&1
endef

# $(call bench_bound_case,CASE,RTL_FILE,RUN,MESSAGE)
define bench_bound_case
rm -rf $(BOUND_TEST_DIR)/$(1) && mkdir -p $(BOUND_TEST_DIR)/$(1)
cp rtl/*.sv $(BOUND_TEST_DIR)/$(1)/
sed -i -f tests/cases/$(1).sed $(BOUND_TEST_DIR)/$(1)/$(2)
@if cmp -s rtl/$(2) $(BOUND_TEST_DIR)/$(1)/$(2); then echo "bench-bound-test: $(1).sed changed nothing"; exit 1; fi
printf '`timescale 1ns/1ps\n' > $(BOUND_TEST_DIR)/$(1)/timescale.sv
@if $(call bench_run,$(BOUND_TEST_DIR)/$(1),$(BOUND_TEST_DIR)/$(1),$(BENCH_FILES),$(3),$(BOUND_TEST_DIR)/$(1)/run.log); then \
  echo "bench-bound-test: the $(3) run passed with $(1)"; exit 1; fi
grep -m 1 -F '$(4)' $(BOUND_TEST_DIR)/$(1)/run.log
endef

bench-bound-test:
	$(call bench_bound_case,intake_free_count_bit3,nie_intake.sv,errors,with IDs and SQ room free)
	$(call bench_bound_case,mem_pair_starved_by_read,nie_mem_pair.sv,errors,arready low with no read beat outstanding)
	$(call bench_bound_case,prp_take_shape_inverted,nie_prp_builder.sv,errors,on the same PRP pair as list)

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
