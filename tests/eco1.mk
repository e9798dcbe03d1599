# ECO 1 BENCH CASES
# The runs added with ECO 1, and give_up that holds them all, go through the patched bench on the release 1.0 RTL
# and on the RTL with ECO 1. A run that hangs on release 1.0 must end there with its message and pass with ECO 1.
# room_edge passes on both, because release 1.0 already rejects a command that finds room only after the disable.
# The target names eco1-src rather than its file, so that this file may be included before or after eco/eco.mk.
.PHONY: eco1-bench-test

ECO1_TEST_DIR = $(ECO1_BUILD)/bench_test
ECO1_BENCH_FILES = $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(BENCH_FILES))

# $(call eco1_bench_run,RUN,RTL_DIR,LOG)
eco1_bench_run = $(call bench_run,$(ECO1_TEST_DIR),$(2),$(ECO1_BENCH_FILES),$(1),$(3))

# $(call eco1_fails_on_release,RUN,MESSAGE)
define eco1_fails_on_release
@if $(call eco1_bench_run,$(1),rtl,$(ECO1_TEST_DIR)/$(1)_release.log); then \
  echo "eco1-bench-test: $(1) passed on the release 1.0 RTL"; exit 1; fi
grep -m 1 -F '$(2)' $(ECO1_TEST_DIR)/$(1)_release.log
endef

# $(call eco1_passes_on,RUN,RTL_DIR,NAME)
define eco1_passes_on
@if ! $(call eco1_bench_run,$(1),$(2),$(ECO1_TEST_DIR)/$(1)_$(3).log); then \
  grep -m 3 -e 'ERROR' -e 'BENCH FAIL' $(ECO1_TEST_DIR)/$(1)_$(3).log; \
  echo "eco1-bench-test: $(1) failed on the $(3) RTL"; exit 1; fi
grep -m 1 -x 'BENCH PASS' $(ECO1_TEST_DIR)/$(1)_$(3).log
endef

eco1-bench-test: eco1-src
	rm -rf $(ECO1_TEST_DIR) && mkdir -p $(ECO1_TEST_DIR)
	printf '`timescale 1ns/1ps\n' > $(ECO1_TEST_DIR)/timescale.sv
	$(call eco1_fails_on_release,room_flush,BENCH FAIL drive 1 never finished its flush)
	$(call eco1_fails_on_release,cid_flush,BENCH FAIL drive 1 never finished its flush)
	$(call eco1_fails_on_release,cid_edge,BENCH FAIL drive 1 never finished its flush)
	$(call eco1_fails_on_release,give_up,BENCH FAIL drive 1 never finished its flush)
	$(call eco1_passes_on,room_edge,rtl,release)
	$(call eco1_passes_on,room_flush,$(ECO1_SRC)/rtl,eco1)
	$(call eco1_passes_on,cid_flush,$(ECO1_SRC)/rtl,eco1)
	$(call eco1_passes_on,cid_edge,$(ECO1_SRC)/rtl,eco1)
	$(call eco1_passes_on,room_edge,$(ECO1_SRC)/rtl,eco1)
	$(call eco1_passes_on,give_up,$(ECO1_SRC)/rtl,eco1)
	grep -h 'rc_cpl let go' $(ECO1_TEST_DIR)/room_edge_release.log $(ECO1_TEST_DIR)/room_edge_eco1.log
