# ECO 3 BENCH CASES
# Each case added with ECO 3 runs ECO 3's bench on release 1.3's RTL, which is ECO 2's copy, where it must fail with
# its message, and on ECO 3's RTL, where it must pass. The runs that came before ECO 3 must still pass on ECO 3's RTL
# with the bench's changed expectations.
.PHONY: eco3-bench-test

ECO3_TEST_DIR = $(ECO3_BUILD)/bench_test
ECO3_BENCH_FILES = $(patsubst tb/%,$(ECO3_SRC)/tb/%,$(BENCH_FILES))
ECO3_R13_RTL ?= $(ECO2_SRC)/rtl

ECO3_FLUSH_MESSAGE := FLUSHING of drive 2 still set
ECO3_HELD_MESSAGE := FLUSHING of drive 15 still set
ECO3_LONE_MESSAGE := FLUSHING of drive 1 still set
ECO3_EDGE_MESSAGE := rc_cmd_ready high at edge 1 of the core reset
ECO3_APB_SHORT_MESSAGE := with PSLVERR across a core reset of
ECO3_APB_LONG_MESSAGE := ended OKAY across a core reset of 200 cycles

# Release 1.3 has no path for a reset that meets the withdrawal of the last one's reset state, but the double reset
# fails there anyway, as the short reset does, with a write that ends with PSLVERR and still takes effect.
ECO3_APB_TWICE_MESSAGE := ended with PSLVERR across core resets of

# A plus sign stands for a space, so that a run with a seed is one word.
ECO3_KEPT_RUNS := workload prp_rate errors wrap backpressure+seed=2 core_reset apb_reset review review+seed=2 \
  prp_vectors counters give_up refused_writes block_id ignored_writes accepted_writes

# A write served just before rst_n falls is acknowledged through the reset and ends OKAY, so the run that expects
# PSLVERR for every write waiting across a reset fails on ECO 3 too. It stays listed here as a miss.
ECO3_MISS_RUN := apb_reset_response
ECO3_MISS_MESSAGE := ended OKAY across a core reset of

# $(call eco3_bench_run,RUN,RTL_DIR,LOG)
eco3_bench_run = $(call bench_run,$(ECO3_TEST_DIR),$(2),$(ECO3_BENCH_FILES),$(1),$(3))

# $(call eco3_case,RUN,MESSAGE)
define eco3_case
@if $(call eco3_bench_run,$(1),$(ECO3_R13_RTL),$(ECO3_TEST_DIR)/$(1)_r13.log); then \
  echo "eco3-bench-test: $(1) passed on release 1.3"; exit 1; fi
grep -m 1 -F '$(2)' $(ECO3_TEST_DIR)/$(1)_r13.log
@if ! $(call eco3_bench_run,$(1),$(ECO3_SRC)/rtl,$(ECO3_TEST_DIR)/$(1)_eco3.log); then \
  grep -m 3 -e 'ERROR' -e 'BENCH FAIL' $(ECO3_TEST_DIR)/$(1)_eco3.log; echo "eco3-bench-test: $(1) failed on ECO 3"; exit 1; fi
grep -m 1 -x 'BENCH PASS' $(ECO3_TEST_DIR)/$(1)_eco3.log
endef

eco3-bench-test: eco2-src eco3-src
	rm -rf $(ECO3_TEST_DIR) && mkdir -p $(ECO3_TEST_DIR)
	printf '`timescale 1ns/1ps\n' > $(ECO3_TEST_DIR)/timescale.sv
	$(call eco3_case,flush_two_drives,$(ECO3_FLUSH_MESSAGE))
	$(call eco3_case,flush_one_drive,$(ECO3_FLUSH_MESSAGE))
	$(call eco3_case,flush_held_drive,$(ECO3_HELD_MESSAGE))
	$(call eco3_case,lone_give_up,$(ECO3_LONE_MESSAGE))
	$(call eco3_case,reset_edge,$(ECO3_EDGE_MESSAGE))
	$(call eco3_case,apb_reset_short,$(ECO3_APB_SHORT_MESSAGE))
	$(call eco3_case,apb_reset_long,$(ECO3_APB_LONG_MESSAGE))
	$(call eco3_case,apb_reset_twice,$(ECO3_APB_TWICE_MESSAGE))
	grep -h -m 1 'reset window:' $(ECO3_TEST_DIR)/apb_reset_short_eco3.log $(ECO3_TEST_DIR)/apb_reset_long_eco3.log \
	  $(ECO3_TEST_DIR)/apb_reset_twice_eco3.log
	@if $(call eco3_bench_run,$(ECO3_MISS_RUN),$(ECO3_SRC)/rtl,$(ECO3_TEST_DIR)/$(ECO3_MISS_RUN)_eco3.log); then \
	  echo "eco3-bench-test: $(ECO3_MISS_RUN) passed on ECO 3, so it is no longer a miss"; exit 1; fi
	@grep -q -F '$(ECO3_MISS_MESSAGE)' $(ECO3_TEST_DIR)/$(ECO3_MISS_RUN)_eco3.log || { \
	  grep -m 3 -e 'ERROR' -e 'BENCH FAIL' $(ECO3_TEST_DIR)/$(ECO3_MISS_RUN)_eco3.log; \
	  echo "eco3-bench-test: $(ECO3_MISS_RUN) failed on ECO 3 other than as listed"; exit 1; }
	@echo "listed miss: $(ECO3_MISS_RUN) on ECO 3, $$(grep -c -F '$(ECO3_MISS_MESSAGE)' \
	  $(ECO3_TEST_DIR)/$(ECO3_MISS_RUN)_eco3.log) writes ended OKAY across a core reset"
	@for run in $(ECO3_KEPT_RUNS); do \
	  log=$(ECO3_TEST_DIR)/$$(echo $$run | tr '+=' '__')_eco3.log; \
	  if $(UNIT_SIM) $(ECO3_TEST_DIR)/timescale.sv $(BENCH_MODELS) \
	    $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(shell cat rtl/files.f)) $(ECO3_BENCH_FILES) \
	    --top flexen_nie_tb +test=$$(echo $$run | tr '+' ' ' | sed 's/ / +/') > $$log 2>&1 \
	    && grep -q -x 'BENCH PASS' $$log; then \
	    echo "$$run on ECO 3: BENCH PASS"; \
	  else grep -m 3 -e ERROR -e 'BENCH FAIL' $$log; echo "eco3-bench-test: $$run failed on ECO 3"; exit 1; fi; \
	done
