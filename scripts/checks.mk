.PHONY: checks checks-selftest check-hold-placement check-cell-ceilings hold-placement-test check-r12-windows r12-windows-test check-inputs check-scan-chains check-scan-shift check-reset-x \
  check-layout-targets layout-figures clock-arrival-doc cq-window path-classes cell-classes

comma := ,

CHECKS ?= build/checks
CHECK_THREADS := 4
SIM_TIMEOUT_S := 1200
LAYOUT_TIMEOUT_S := 1200

# DATABASE UNDER CHECK
# The final database when there is one, else the stage with the highest number.
LATEST_STAGE := $(if $(wildcard $(BUILD)/final.odb),final,$(basename $(shell ls $(BUILD) 2>/dev/null | grep -E '^[0-9]+_[a-z0-9_]+\.odb$$' | sort -n | tail -1)))
CHECK_STAGE ?= $(LATEST_STAGE)
CHECK_DB := $(BUILD)/$(CHECK_STAGE).odb
CHECK_NETLIST := $(BUILD)/$(CHECK_STAGE).v
CHECK_OUT := $(CHECKS)/$(CHECK_STAGE)

CHECK_TARGETS := check-scan-chains check-scan-shift check-reset-x check-layout-targets

# RELEASE 1.2
# Its ceilings on hold buffers and cells, the places of its hold buffers and its restated clock windows apply to
# release 1.2's layout and to the ECOs made on it, and not to releases 1.0 and 1.1, which were signed off without
# them. Release 1.2's own make has them through its RELEASE_LAYOUT, and an ECO's make sets R12_CHECKS=1.
R12_CHECKS ?= $(if $(filter r12,$(RELEASE_LAYOUT)),1,0)
ifeq ($(R12_CHECKS),1)
CHECK_TARGETS += check-hold-placement check-cell-ceilings check-r12-windows
endif
R12_MAX_HOLD_BUFFERS := 4000
R12_MAX_CELLS := 58000

checks: check-inputs
	@echo "checks on $(CHECK_STAGE)"
	@echo "checks to run: $(CHECK_TARGETS)"
	@failed=; for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target CHECK_STAGE=$(CHECK_STAGE); then echo "check $$target: PASS"; \
	  else echo "check $$target: FAIL"; failed="$$failed $$target"; fi; done; \
	if [ -n "$$failed" ]; then echo "checks on $(CHECK_STAGE): FAIL$$failed"; exit 1; fi; \
	echo "checks on $(CHECK_STAGE): PASS"

check-inputs:
	@test -n "$(CHECK_STAGE)" || { echo "no layout database in $(BUILD)"; exit 1; }
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) is missing"; exit 1; }
	@test -f $(CHECK_NETLIST) || { echo "$(CHECK_NETLIST) is missing"; exit 1; }
ifneq ($(origin CHECK_STAGE),command line)
	@newer=$$(find $(BUILD)/ -maxdepth 1 -name '*.odb' -newer $(CHECK_DB) | head -3 | xargs); \
	  test -z "$$newer" || { echo "$(CHECK_DB) is older than $$newer, so a build is running or left it stale;" \
	  "name the stage as CHECK_STAGE=$(CHECK_STAGE) to check it all the same"; exit 1; }
endif
	@mkdir -p $(CHECK_OUT)

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions, so renamed
# copies of the RVT models stand in for them. The macros take the project's own models.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS)/cells/models.f

$(CELL_MODELS):
	@mkdir -p $(@D)
	@rm -f $@.new
	@for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	  echo $$file >> $@.new; \
	  for flavour in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$file > $(@D)/$${flavour}_$$(basename $$file); \
	    echo $(@D)/$${flavour}_$$(basename $$file) >> $@.new; \
	  done; \
	done
	@echo tests/models/fakeram_256x128.sv >> $@.new
	@echo tests/models/fakeram7_256x34.sv >> $@.new
	@mv $@.new $@

# SCAN CHAINS
check-scan-chains: check-inputs
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --table $(CHECK_OUT)/chains.tsv \
	  --plusargs $(CHECK_OUT)/chains.f

# SCAN SHIFT
# The chain table is taken even where a chain misses its targets, because the shift can still be judged.
check-scan-shift: check-inputs $(CELL_MODELS)
	@rm -f $(CHECK_OUT)/chains.f
	-@python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --table $(CHECK_OUT)/chains.tsv \
	  --plusargs $(CHECK_OUT)/chains.f > $(CHECK_OUT)/chains.log
	@test -f $(CHECK_OUT)/chains.f && [ $$(wc -l < $(CHECK_OUT)/chains.f) -eq 24 ] || \
	  { cat $(CHECK_OUT)/chains.log; echo "check-scan-shift: the chains could not be traced"; exit 1; }
	timeout $(SIM_TIMEOUT_S) tools/netlist_sim.sh -f $(CELL_MODELS) -f $(CHECK_OUT)/chains.f +incdir+scripts \
	  $(CHECK_NETLIST) scripts/scan_shift_tb.sv --top scan_shift_tb > $(CHECK_OUT)/scan_shift.log 2>&1 || \
	  { tail -30 $(CHECK_OUT)/scan_shift.log; exit 1; }
	@grep '^chain\|^SCAN SHIFT' $(CHECK_OUT)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(CHECK_OUT)/scan_shift.log

# UNKNOWN CONTROL OUTPUTS AFTER RESET
check-reset-x: check-inputs $(CELL_MODELS)
	timeout $(SIM_TIMEOUT_S) tools/netlist_sim.sh -f $(CELL_MODELS) +incdir+scripts \
	  $(CHECK_NETLIST) scripts/reset_x_tb.sv --top reset_x_tb > $(CHECK_OUT)/reset_x.log 2>&1 || \
	  { tail -30 $(CHECK_OUT)/reset_x.log; exit 1; }
	@grep -i 'at the end\|unknown\|^RESET X' $(CHECK_OUT)/reset_x.log
	@grep -q '^RESET X PASS' $(CHECK_OUT)/reset_x.log

# LAYOUT TARGETS
# The clock figures are taken once in each mode, each in a session of its own.
layout-figures: check-inputs
	@rm -f $(CHECK_OUT)/sinks.tsv $(CHECK_OUT)/cells.tsv $(CHECK_OUT)/layout.tsv $(CHECK_OUT)/shift/sinks.tsv
	THREADS=$(CHECK_THREADS) STAGE_INPUT=$(CHECK_DB) FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=1 \
	  FIGURES_DIR=$(CHECK_OUT) timeout $(LAYOUT_TIMEOUT_S) $(call run_stage,scripts/layout_figures.tcl,$(CHECK_OUT)/layout_figures.log)
	THREADS=$(CHECK_THREADS) STAGE_INPUT=$(CHECK_DB) FLOW_SDC=$(CURDIR)/$(SHIFT_SDC) CLOCK_TREE_BUILT=1 \
	  FIGURES_DIR=$(CHECK_OUT)/shift timeout $(LAYOUT_TIMEOUT_S) $(call run_stage,scripts/layout_figures.tcl,$(CHECK_OUT)/layout_figures_shift.log)

check-layout-targets: layout-figures
	python3 scripts/layout_targets.py --figures $(CHECK_OUT) --shift-figures $(CHECK_OUT)/shift --doc $(CHECK_OUT)/clock_arrival.rst

# HOLD BUFFER PLACES AND CELL CEILINGS
check-hold-placement: check-inputs
	python3 scripts/hold_placement.py --netlist $(CHECK_NETLIST) --report $(CHECK_OUT)/hold_placement.txt

check-cell-ceilings: check-inputs
	python3 scripts/cell_classes.py --lef $(CELL_LEFS) $(MACRO_LEFS) --def $(BUILD)/$(CHECK_STAGE).def \
	  --max-hold-buffers $(R12_MAX_HOLD_BUFFERS) --max-cells $(R12_MAX_CELLS) > $(CHECK_OUT)/cell_ceilings.txt || \
	  { tail -4 $(CHECK_OUT)/cell_ceilings.txt; exit 1; }
	@tail -2 $(CHECK_OUT)/cell_ceilings.txt

# RELEASE 1.2 CLOCK WINDOWS
# On the sign-off's extraction at SS, so they are checked after a whole sign-off run of the layout.
# $(call r12_windows,NETLIST,SIGNOFF_RUN,OUT)
define r12_windows
CORNER_LIB_FILES="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" NETLIST=$(1) SPEF=$(2)/parasitics/SS.spef FUNC_SDC=$(FUNC_SDC) \
  WINDOW_OUTPUT=$(3).tsv sta -no_init -threads $(CHECK_THREADS) -exit scripts/r12_windows.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; exit 1; }
endef

check-r12-windows: check-inputs
	$(call r12_windows,$(CHECK_NETLIST),build/signoff/$(SIGNOFF_NAME),$(CHECK_OUT)/windows_SS)
	python3 scripts/r12_windows.py --arrivals $(CHECK_OUT)/windows_SS.tsv

# The window check must fail on release 1.1, whose slave write data registers come after the restated window.
r12-windows-test:
	@mkdir -p $(CHECKS)/selftest
	$(call r12_windows,build/$(TOP)_eco1/final.v,build/signoff/$(TOP)_eco1,$(CHECKS)/selftest/windows_eco1)
	@if python3 scripts/r12_windows.py --arrivals $(CHECKS)/selftest/windows_eco1.tsv > $(CHECKS)/selftest/windows_eco1.txt; then \
	  echo "r12-windows-test: the check passed release 1.1's windows"; exit 1; fi
	grep -F 'port registers over 35 ps from the mean' $(CHECKS)/selftest/windows_eco1.txt

# The placement check must fail on a pin's hold buffer and on one behind a shared select, and pass the same cells
# with their buffers on the branches that need them. It runs in CI.
hold-placement-test:
	@mkdir -p $(CHECKS)/selftest
	@if python3 scripts/hold_placement.py --netlist tests/cases/hold_placement_bad.v \
	  --report $(CHECKS)/selftest/hold_placement_bad.txt > $(CHECKS)/selftest/hold_placement_bad.log; then \
	  echo "hold-placement-test: the check passed misplaced hold buffers"; exit 1; fi
	grep -F 'FAIL hold1 between input din and its port buffer input1' $(CHECKS)/selftest/hold_placement_bad.txt
	grep -F 'FAIL hold2 hold3 after mux0/Y (AO22x1_ASAP7_75t_R), crossed by select net n_sel_a (root sel' \
	  $(CHECKS)/selftest/hold_placement_bad.txt
	python3 scripts/hold_placement.py --netlist tests/cases/hold_placement_good.v \
	  --report $(CHECKS)/selftest/hold_placement_good.txt

# The table is written whether or not the targets are met.
clock-arrival-doc: layout-figures
	@rm -f $(CHECK_OUT)/clock_arrival.rst
	-python3 scripts/layout_targets.py --figures $(CHECK_OUT) --shift-figures $(CHECK_OUT)/shift --doc $(CHECK_OUT)/clock_arrival.rst
	@test -f $(CHECK_OUT)/clock_arrival.rst || { echo "clock-arrival-doc: no table written"; exit 1; }
	cp $(CHECK_OUT)/clock_arrival.rst doc/clock_arrival.rst

# SELF-TEST
# Each check must fail on its bad input, with the fault it was given named in its report.
SELFTEST := $(CHECKS)/selftest

# $(call expect_failure,NAME,COMMAND,LOG,LINE)
define expect_failure
@if $(2) > $(3) 2>&1; then echo "checks-selftest: $(1) passed a bad input"; exit 1; fi
@grep -F -q -- '$(4)' $(3) || { tail -20 $(3); echo "checks-selftest: $(1) failed without naming '$(4)'"; exit 1; }
@echo "checks-selftest: $(1) fails as it must: $(4)"

endef

checks-selftest: check-inputs $(CELL_MODELS)
	@mkdir -p $(SELFTEST)/stale
	touch -d '1 hour ago' $(SELFTEST)/stale/final.odb $(SELFTEST)/stale/final.v
	touch $(SELFTEST)/stale/7_detail_place.odb
	$(call expect_failure,the choice of a database older than a stage,\
	  env MAKEFLAGS= $(MAKE) --no-print-directory check-inputs BUILD=$(SELFTEST)/stale,\
	  $(SELFTEST)/stale.log,a build is running or left it stale)
	$(call expect_failure,scan chains on a missing netlist,\
	  python3 scripts/scan_chains.py --netlist $(SELFTEST)/missing.v --table $(SELFTEST)/missing.tsv,\
	  $(SELFTEST)/chains_missing.log,FAIL cannot read)
	head -c 2000000 $(CHECK_NETLIST) > $(SELFTEST)/truncated.v
	$(call expect_failure,scan chains on a cut netlist,\
	  python3 scripts/scan_chains.py --netlist $(SELFTEST)/truncated.v --table $(SELFTEST)/truncated.tsv,\
	  $(SELFTEST)/chains_truncated.log,FAIL cannot read)
	sed -f tests/cases/scan_flop_on_pclk.sed $(CHECK_NETLIST) > $(SELFTEST)/flop_on_pclk.v
	$(call expect_failure,scan chains with a flop on the other clock,\
	  python3 scripts/scan_chains.py --netlist $(SELFTEST)/flop_on_pclk.v --table $(SELFTEST)/flop_on_pclk.tsv,\
	  $(SELFTEST)/chains_flop_on_pclk.log,is clocked by clk$(comma)pclk)
	sed -f tests/cases/scan_enable_tied_low.sed $(CHECK_NETLIST) > $(SELFTEST)/scan_enable_tied_low.v
	python3 scripts/scan_chains.py --netlist $(SELFTEST)/scan_enable_tied_low.v --table $(SELFTEST)/tied.tsv \
	  --plusargs $(SELFTEST)/tied.f > $(SELFTEST)/chains_tied.log
	$(call expect_failure,scan shift with one scan enable tied low,\
	  timeout $(SIM_TIMEOUT_S) tools/netlist_sim.sh -f $(CELL_MODELS) -f $(SELFTEST)/tied.f +incdir+scripts \
	  $(SELFTEST)/scan_enable_tied_low.v scripts/scan_shift_tb.sv --top scan_shift_tb,\
	  $(SELFTEST)/scan_shift_tied.log,SCAN SHIFT FAIL: 1 of 24 chains)
	sed -f tests/cases/reset_x_arready.sed $(CHECK_NETLIST) > $(SELFTEST)/reset_x_arready.v
	$(call expect_failure,reset check with an unknown AR ready,\
	  timeout $(SIM_TIMEOUT_S) tools/netlist_sim.sh -f $(CELL_MODELS) +incdir+scripts \
	  $(SELFTEST)/reset_x_arready.v scripts/reset_x_tb.sv --top reset_x_tb,\
	  $(SELFTEST)/reset_x_arready.log,s_axi_arready unknown)
	@mkdir -p $(SELFTEST)/empty
	$(call expect_failure,layout targets without figures,\
	  python3 scripts/layout_targets.py --figures $(SELFTEST)/empty,\
	  $(SELFTEST)/layout_empty.log,FAIL cannot read)
	@test -f $(CHECK_OUT)/shift/sinks.tsv || $(MAKE) --no-print-directory layout-figures CHECK_STAGE=$(CHECK_STAGE)
	@mkdir -p $(SELFTEST)/missed
	for table in sinks cells layout; do \
	  sed -f tests/cases/layout_targets_missed.sed $(CHECK_OUT)/$$table.tsv > $(SELFTEST)/missed/$$table.tsv; done
	$(call expect_failure,layout targets on late and slow figures,\
	  python3 scripts/layout_targets.py --figures $(SELFTEST)/missed,\
	  $(SELFTEST)/layout_missed.log,FAIL func: insertion delay 371.0 ps)
	$(call expect_failure,layout targets on shift figures late and missing a sink,\
	  python3 scripts/layout_targets.py --figures $(CHECK_OUT) --shift-figures $(SELFTEST)/missed,\
	  $(SELFTEST)/layout_shift_missed.log,FAIL shift: insertion delay 371.0 ps)
	@mkdir -p $(SELFTEST)/shift_short
	head -n -1 $(CHECK_OUT)/shift/sinks.tsv > $(SELFTEST)/shift_short/sinks.tsv
	$(call expect_failure,layout targets on shift figures without one sink,\
	  python3 scripts/layout_targets.py --figures $(CHECK_OUT) --shift-figures $(SELFTEST)/shift_short,\
	  $(SELFTEST)/layout_shift_short.log,sinks of func have no arrival in shift)
	@for line in 'FAIL func: skew on clk' 'arrive after 330 ps' 'slave write data registers outside' 'FAIL hold buffers take' 'FAIL SLVT cells are'; do \
	  grep -F -q -- "$$line" $(SELFTEST)/layout_missed.log || { echo "checks-selftest: no '$$line'"; exit 1; }; \
	  echo "checks-selftest: layout targets on late and slow figures fail as they must: $$line"; done
	sed -f tests/cases/cell_class_unknown.sed $(CHECK_NETLIST) > $(SELFTEST)/cell_class_unknown.v
	$(call expect_failure,cell ceilings on a layout with 8,108 hold buffers,\
	  python3 scripts/cell_classes.py --lef $(CELL_LEFS) $(MACRO_LEFS) --def $(RELEASE_BUILD)/final.def \
	  --max-hold-buffers $(R12_MAX_HOLD_BUFFERS) --max-cells $(R12_MAX_CELLS),\
	  $(SELFTEST)/cell_ceilings.log,FAIL $(RELEASE_BUILD)/final.def: 8$(comma)108 hold buffers (at most 4$(comma)000))
	$(call expect_failure,cell classes with a renamed hold buffer,\
	  python3 scripts/cell_classes.py --lef $(CELL_LEFS) $(MACRO_LEFS) --netlist $(SELFTEST)/cell_class_unknown.v,\
	  $(SELFTEST)/cell_class_unknown.log,fit no class)
	@echo "checks-selftest: PASS"

# WINDOW OF THE SLAVE'S WRITE DATA REGISTERS
# The figures behind the plan's window for the port registers that feed the CQ pair, from the sign-off's netlist
# and parasitics, one corner a session.
WINDOW_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
WINDOW_OUT := $(CHECKS)/cq_window

cq-window:
	@mkdir -p $(WINDOW_OUT)
	CORNER_LIB_FILES="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" NETLIST=$(CHECK_NETLIST) SPEF=$(WINDOW_SIGNOFF)/parasitics/SS.spef \
	  FUNC_SDC=$(FUNC_SDC) WINDOW_OUTPUT=$(WINDOW_OUT)/slow.tsv sta -no_init -threads $(CHECK_THREADS) -exit \
	  scripts/cq_port_window.tcl > $(WINDOW_OUT)/slow.log 2>&1 || { tail -5 $(WINDOW_OUT)/slow.log; exit 1; }
	CORNER_LIB_FILES="$(FAST_LIB_FILES) $(MACRO_LIB_FILES)" NETLIST=$(CHECK_NETLIST) SPEF=$(WINDOW_SIGNOFF)/parasitics/FF.spef \
	  FUNC_SDC=$(FUNC_SDC) WINDOW_OUTPUT=$(WINDOW_OUT)/fast.tsv sta -no_init -threads $(CHECK_THREADS) -exit \
	  scripts/cq_port_window.tcl > $(WINDOW_OUT)/fast.log 2>&1 || { tail -5 $(WINDOW_OUT)/fast.log; exit 1; }
	python3 scripts/cq_port_window.py --slow $(WINDOW_OUT)/slow.tsv --fast $(WINDOW_OUT)/fast.tsv

# PATHS AND CELLS BY CLASS
# The tables of the closure record, from the sign-off's netlist, parasitics and facts, one mode and corner a session.
CLASS_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CLASS_OUT := $(CHECKS)/classes
CLASS_SESSIONS := func_SS func_FF shift_SS shift_FF
class_libs = $(if $(filter %_FF,$(1)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES)) $(MACRO_LIB_FILES)

$(CLASS_OUT)/%/max.rpt: scripts/path_classes.tcl
	@mkdir -p $(@D)
	PATH_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" PATH_LIB_FILES="$(call class_libs,$*)" PATH_NETLIST=$(CHECK_NETLIST) \
	  PATH_SPEF=$(CLASS_SIGNOFF)/parasitics/$(lastword $(subst _, ,$*)).spef PATH_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	  PATH_OUT=$(@D) openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/path_classes.tcl > $(@D)/session.log 2>&1 \
	  || { tail -5 $(@D)/session.log; exit 1; }

path-classes: $(foreach session,$(CLASS_SESSIONS),$(CLASS_OUT)/$(session)/max.rpt)
	python3 scripts/path_classes.py $(foreach session,$(CLASS_SESSIONS),\
	  --session $(subst _,/,$(session)) $(CLASS_OUT)/$(session) \
	  --facts $(subst _,/,$(session)) $(CLASS_SIGNOFF)/timing/$(subst _,/,$(session))/sta.tsv) --netlist $(CHECK_NETLIST)

cell-classes:
	python3 scripts/cell_classes.py --lef $(CELL_LEFS) $(MACRO_LEFS) --def $(BUILD)/$(CHECK_STAGE).def \
	  --netlist $(CHECK_NETLIST) --netlist $(BUILD)/synth/synth.v
