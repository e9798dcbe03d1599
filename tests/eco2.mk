# ECO 2 BENCH CASES
# The register cases added with ECO 2 go through the patched bench on release 1.2's RTL, which is release 1.0's with
# ECO 1, and on the RTL with ECO 2. The refused writes and the ID must fail on release 1.2 with their messages and
# pass with ECO 2. The ignored and the accepted writes pass on both, because they judge no response that ECO 2 changes.
.PHONY: eco2-bench-test eco2-mutants eco2-gate-cases eco2-gate-cases-test

ECO2_TEST_DIR = $(ECO2_BUILD)/bench_test
ECO2_BENCH_FILES = $(patsubst tb/%,$(ECO2_SRC)/tb/%,$(BENCH_FILES))

# Five global registers and the STATE register of each of the 16 drives have no writable bit, and release 1.2 must
# answer a write to every one of them with OKAY.
ECO2_READ_ONLY := 21
ECO2_REFUSAL_MESSAGE := PSLVERR 0, expected 1
ECO2_ID_MESSAGE := register 000 reads 4e490001, expected 4e490002

# $(call eco2_bench_run,RUN,RTL_DIR,LOG)
eco2_bench_run = $(call bench_run,$(ECO2_TEST_DIR),$(2),$(ECO2_BENCH_FILES),$(1),$(3))

# $(call eco2_fails,TARGET,RUN,LOG,MESSAGE,COMMAND)
define eco2_fails
@if $(5); then echo "$(1): $(2) passed on release 1.2"; exit 1; fi
grep -m 1 -F '$(4)' $(3)
endef

# $(call eco2_all_okay,TARGET,LOG)
define eco2_all_okay
@count=$$(grep -c -F '$(ECO2_REFUSAL_MESSAGE)' $(2)); echo "$$count writes without PSLVERR"; \
  test "$$count" -eq $(ECO2_READ_ONLY) || { echo "$(1): expected $(ECO2_READ_ONLY) writes without PSLVERR"; exit 1; }
endef

# $(call eco2_passes,TARGET,RUN,LOG,NAME,COMMAND)
define eco2_passes
@if ! $(5); then grep -m 3 -e 'ERROR' -e 'BENCH FAIL' $(3); echo "$(1): $(2) failed on $(4)"; exit 1; fi
grep -m 1 -x 'BENCH PASS' $(3)
endef

eco2-bench-test: eco1-src eco2-src
	rm -rf $(ECO2_TEST_DIR) && mkdir -p $(ECO2_TEST_DIR)
	printf '`timescale 1ns/1ps\n' > $(ECO2_TEST_DIR)/timescale.sv
	$(call eco2_fails,$@,refused_writes,$(ECO2_TEST_DIR)/refused_writes_r12.log,$(ECO2_REFUSAL_MESSAGE),\
	  $(call eco2_bench_run,refused_writes,$(ECO1_SRC)/rtl,$(ECO2_TEST_DIR)/refused_writes_r12.log))
	$(call eco2_all_okay,$@,$(ECO2_TEST_DIR)/refused_writes_r12.log)
	$(call eco2_fails,$@,block_id,$(ECO2_TEST_DIR)/block_id_r12.log,$(ECO2_ID_MESSAGE),\
	  $(call eco2_bench_run,block_id,$(ECO1_SRC)/rtl,$(ECO2_TEST_DIR)/block_id_r12.log))
	$(call eco2_passes,$@,ignored_writes,$(ECO2_TEST_DIR)/ignored_writes_r12.log,release 1.2,\
	  $(call eco2_bench_run,ignored_writes,$(ECO1_SRC)/rtl,$(ECO2_TEST_DIR)/ignored_writes_r12.log))
	$(call eco2_passes,$@,accepted_writes,$(ECO2_TEST_DIR)/accepted_writes_r12.log,release 1.2,\
	  $(call eco2_bench_run,accepted_writes,$(ECO1_SRC)/rtl,$(ECO2_TEST_DIR)/accepted_writes_r12.log))
	$(call eco2_passes,$@,refused_writes,$(ECO2_TEST_DIR)/refused_writes_eco2.log,ECO 2,\
	  $(call eco2_bench_run,refused_writes,$(ECO2_SRC)/rtl,$(ECO2_TEST_DIR)/refused_writes_eco2.log))
	$(call eco2_passes,$@,block_id,$(ECO2_TEST_DIR)/block_id_eco2.log,ECO 2,\
	  $(call eco2_bench_run,block_id,$(ECO2_SRC)/rtl,$(ECO2_TEST_DIR)/block_id_eco2.log))
	$(call eco2_passes,$@,ignored_writes,$(ECO2_TEST_DIR)/ignored_writes_eco2.log,ECO 2,\
	  $(call eco2_bench_run,ignored_writes,$(ECO2_SRC)/rtl,$(ECO2_TEST_DIR)/ignored_writes_eco2.log))
	$(call eco2_passes,$@,accepted_writes,$(ECO2_TEST_DIR)/accepted_writes_eco2.log,ECO 2,\
	  $(call eco2_bench_run,accepted_writes,$(ECO2_SRC)/rtl,$(ECO2_TEST_DIR)/accepted_writes_eco2.log))

# UNIT BENCHES
# The register block's unit bench and the smoke bench take +eco2 to expect release 1.3's register rules. With it,
# both run on the ECO 2 copy and must pass, and the register bench must fail on release 1.2's RTL with the ID and
# the refusal messages. make unit runs them on rtl/ without it.
.PHONY: eco2-unit-test

ECO2_UNIT_DIR = $(ECO2_BUILD)/unit
ECO2_UNIT_BENCHES := nie_regs flexen_nie_smoke
ECO2_UNIT_ID_MESSAGE := read 000: 4e490001 err 0, expected 4e490002 err 0
ECO2_UNIT_REFUSAL_MESSAGE := write 004: err 0, expected 1

# $(call eco2_unit_lists,SRC,DIR): the unit benches' file lists, with the RTL read from the copy in SRC
define eco2_unit_lists
mkdir -p $(2)
sed 's#^rtl/#$(1)/rtl/#' $(1)/rtl/files.f > $(2)/files.f
sed 's#^rtl/#$(1)/rtl/#' tests/unit/nie_regs.f > $(2)/nie_regs.f
sed 's#^-f rtl/files.f$$#-f $(2)/files.f#' tests/unit/flexen_nie_smoke.f > $(2)/flexen_nie_smoke.f
! grep -q '^rtl/\|^-f rtl/' $(2)/nie_regs.f $(2)/flexen_nie_smoke.f $(2)/files.f
endef

# $(call eco2_unit_run,DIR,BENCH,LOG): passes when the simulator exits 0 and prints PASS and no FAIL
eco2_unit_run = $(UNIT_SIM) -f $(1)/$(2).f --top $(2)_tb --seed 1 +eco2 > $(3) 2>&1 && grep -q PASS $(3) && ! grep -q FAIL $(3)

eco2-unit-test: eco1-src eco2-src
	rm -rf $(ECO2_UNIT_DIR)
	$(call eco2_unit_lists,$(ECO2_SRC),$(ECO2_UNIT_DIR)/eco2)
	$(call eco2_unit_lists,$(ECO1_SRC),$(ECO2_UNIT_DIR)/r12)
	@for bench in $(ECO2_UNIT_BENCHES); do \
	  if $(call eco2_unit_run,$(ECO2_UNIT_DIR)/eco2,$${bench},$(ECO2_UNIT_DIR)/$${bench}.eco2.log); then \
	    echo "$$bench +eco2 on ECO 2: PASS"; \
	  else grep -m 3 -e ERROR -e FAIL $(ECO2_UNIT_DIR)/$$bench.eco2.log; echo "$@: $$bench failed on ECO 2"; exit 1; fi; \
	done
	@if $(call eco2_unit_run,$(ECO2_UNIT_DIR)/r12,nie_regs,$(ECO2_UNIT_DIR)/nie_regs.r12.log); then \
	  echo "$@: nie_regs +eco2 passed on release 1.2"; exit 1; fi
	grep -m 1 -F '$(ECO2_UNIT_ID_MESSAGE)' $(ECO2_UNIT_DIR)/nie_regs.r12.log
	grep -m 1 -F '$(ECO2_UNIT_REFUSAL_MESSAGE)' $(ECO2_UNIT_DIR)/nie_regs.r12.log

# MUTANTS
# The sign-off's design and bench checks, coverage and mutants on the ECO 2 copy. The runs are release 1.2's twelve,
# and the register cases run inside the apb_reset run.
ECO2_SIGNOFF_CORES ?= 4

eco2-mutants: eco2-src
	signoff run signoff/$(ECO2).toml -j $(ECO2_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(ECO2)_mutants

# MUTANT CASES
# The sign-off's draw of mutants put none into the lines that ECO 2 changes, so each case in tests/cases/eco2_mutant_*.sed
# mutates one of those lines of ECO 2's nie_regs.sv, and the bench's apb_reset run, one of the twelve, must fail on
# it. The self-test gives the same rule a change to a comment, which must make it report that the run passed.
.PHONY: eco2-mutant-cases eco2-mutant-cases-test

ECO2_MUTANT_DIR = $(ECO2_BUILD)/mutant_cases
ECO2_MUTANT_RUN := apb_reset
ECO2_MUTANT_SELFTEST := eco2_mutant_comment_only
ECO2_MUTANTS := $(filter-out $(ECO2_MUTANT_SELFTEST),$(basename $(notdir $(wildcard tests/cases/eco2_mutant_*.sed))))

define eco2_newline


endef

# $(call eco2_mutant_case,CASE): fails unless the case changes nie_regs.sv and the run then fails; prints the first error
define eco2_mutant_case
rm -rf $(ECO2_MUTANT_DIR)/$(1) && mkdir -p $(ECO2_MUTANT_DIR)/$(1)
cp $(ECO2_SRC)/rtl/*.sv $(ECO2_MUTANT_DIR)/$(1)/
sed -i -f tests/cases/$(1).sed $(ECO2_MUTANT_DIR)/$(1)/nie_regs.sv
@if cmp -s $(ECO2_SRC)/rtl/nie_regs.sv $(ECO2_MUTANT_DIR)/$(1)/nie_regs.sv; then \
  echo "eco2-mutant-cases: $(1).sed changed nothing"; exit 1; fi
printf '`timescale 1ns/1ps\n' > $(ECO2_MUTANT_DIR)/$(1)/timescale.sv
@if $(call bench_run,$(ECO2_MUTANT_DIR)/$(1),$(ECO2_MUTANT_DIR)/$(1),$(ECO2_BENCH_FILES),$(ECO2_MUTANT_RUN),$(ECO2_MUTANT_DIR)/$(1)/run.log); then \
  echo "eco2-mutant-cases: the $(ECO2_MUTANT_RUN) run passed with $(1)"; exit 1; fi
@grep -q '^BENCH FAIL' $(ECO2_MUTANT_DIR)/$(1)/run.log || { \
  tail -5 $(ECO2_MUTANT_DIR)/$(1)/run.log; echo "eco2-mutant-cases: $(1): the run ended without BENCH FAIL"; exit 1; }
@echo "$(1): $$(grep -m 1 -i error $(ECO2_MUTANT_DIR)/$(1)/run.log)"
endef

eco2-mutant-cases: eco2-src
	$(foreach case,$(ECO2_MUTANTS),$(call eco2_mutant_case,$(case))$(eco2_newline))
	@echo "eco2-mutant-cases: PASS, $(words $(ECO2_MUTANTS)) mutants, each failed the $(ECO2_MUTANT_RUN) run"

eco2-mutant-cases-test: eco2-src
	@if $(MAKE) --no-print-directory eco2-mutant-cases ECO2_MUTANTS=$(ECO2_MUTANT_SELFTEST) \
	  > $(ECO2_BUILD)/mutant_cases_test.log 2>&1; then \
	  echo "eco2-mutant-cases-test: the check passed on $(ECO2_MUTANT_SELFTEST)"; exit 1; fi
	grep -m 1 -F 'the $(ECO2_MUTANT_RUN) run passed with $(ECO2_MUTANT_SELFTEST)' $(ECO2_BUILD)/mutant_cases_test.log

# GATE-LEVEL CASES
# The same cases on a netlist with the kit's cell models, from X and without timing. The bench ties the scan ports
# off as the functional mode does. The cell model list is made by the checks' own rule, in the ECO's folder.
ECO2_GATE_NETLIST ?= $(ECO2_BUILD)/final.v
ECO2_GATE_DIR = $(ECO2_BUILD)/gate_cases
ECO2_CELL_MODELS = $(ECO2_GATE_DIR)/cells/models.f
ECO2_R12_NETLIST = $(ECO1_BUILD)/synth/synth.v

# $(call eco2_gate_run,RUN,NETLIST,LOG)
define eco2_gate_run
timeout $(SIM_TIMEOUT_S) tools/netlist_sim.sh -f $(ECO2_CELL_MODELS) $(ECO2_GATE_DIR)/timescale.sv $(2) \
  $(ECO2_BENCH_FILES) --top flexen_nie_tb +test=$(1) > $(3) 2>&1
endef

eco2-gate-cases: eco2-src
	@test -f $(ECO2_GATE_NETLIST) || { echo "eco2-gate-cases: $(ECO2_GATE_NETLIST) is missing"; exit 1; }
	$(MAKE) --no-print-directory CHECKS=$(ECO2_GATE_DIR) $(ECO2_CELL_MODELS)
	rm -rf $(ECO2_GATE_DIR)/eco2 && mkdir -p $(ECO2_GATE_DIR)/eco2
	printf '`timescale 1ns/1ps\n' > $(ECO2_GATE_DIR)/timescale.sv
	$(call eco2_passes,$@,refused_writes,$(ECO2_GATE_DIR)/eco2/refused_writes.log,$(ECO2_GATE_NETLIST),\
	  $(call eco2_gate_run,refused_writes,$(ECO2_GATE_NETLIST),$(ECO2_GATE_DIR)/eco2/refused_writes.log))
	$(call eco2_passes,$@,block_id,$(ECO2_GATE_DIR)/eco2/block_id.log,$(ECO2_GATE_NETLIST),\
	  $(call eco2_gate_run,block_id,$(ECO2_GATE_NETLIST),$(ECO2_GATE_DIR)/eco2/block_id.log))
	$(call eco2_passes,$@,ignored_writes,$(ECO2_GATE_DIR)/eco2/ignored_writes.log,$(ECO2_GATE_NETLIST),\
	  $(call eco2_gate_run,ignored_writes,$(ECO2_GATE_NETLIST),$(ECO2_GATE_DIR)/eco2/ignored_writes.log))
	$(call eco2_passes,$@,accepted_writes,$(ECO2_GATE_DIR)/eco2/accepted_writes.log,$(ECO2_GATE_NETLIST),\
	  $(call eco2_gate_run,accepted_writes,$(ECO2_GATE_NETLIST),$(ECO2_GATE_DIR)/eco2/accepted_writes.log))

# The cases must pass on ECO 2's synthesized netlist, and the refused writes and the ID must fail on release 1.2's,
# which is ECO 1's synthesis.
eco2-gate-cases-test: $(ECO2_BUILD)/synth/synth.v $(ECO2_R12_NETLIST)
	$(MAKE) --no-print-directory eco2-gate-cases ECO2_GATE_NETLIST=$(ECO2_BUILD)/synth/synth.v
	rm -rf $(ECO2_GATE_DIR)/r12 && mkdir -p $(ECO2_GATE_DIR)/r12
	$(call eco2_fails,$@,refused_writes,$(ECO2_GATE_DIR)/r12/refused_writes.log,$(ECO2_REFUSAL_MESSAGE),\
	  $(call eco2_gate_run,refused_writes,$(ECO2_R12_NETLIST),$(ECO2_GATE_DIR)/r12/refused_writes.log))
	$(call eco2_all_okay,$@,$(ECO2_GATE_DIR)/r12/refused_writes.log)
	$(call eco2_fails,$@,block_id,$(ECO2_GATE_DIR)/r12/block_id.log,$(ECO2_ID_MESSAGE),\
	  $(call eco2_gate_run,block_id,$(ECO2_R12_NETLIST),$(ECO2_GATE_DIR)/r12/block_id.log))
	$(call eco2_passes,$@,ignored_writes,$(ECO2_GATE_DIR)/r12/ignored_writes.log,release 1.2,\
	  $(call eco2_gate_run,ignored_writes,$(ECO2_R12_NETLIST),$(ECO2_GATE_DIR)/r12/ignored_writes.log))
	$(call eco2_passes,$@,accepted_writes,$(ECO2_GATE_DIR)/r12/accepted_writes.log,release 1.2,\
	  $(call eco2_gate_run,accepted_writes,$(ECO2_R12_NETLIST),$(ECO2_GATE_DIR)/r12/accepted_writes.log))
