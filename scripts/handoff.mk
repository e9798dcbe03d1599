.PHONY: check-handoff-sdc check-handoff-sdc-test handoff-sdc-runs

# HAND-OFF SDC AGAINST SIGN-OFF
# Each mode is timed in sta from the hand-off netlist and the kit's Liberty, once with the hand-off SPEF and SDC as
# an integrator would take them, and once with the sign-off's SPEF, where the SDC's figures are replaced by the
# arrivals that this SPEF gives at the sign-off's own reference registers, so that the SDC is the only difference.
# The worst port slack of each group must then equal the sign-off's, within the limits in scripts/handoff_check.py,
# in the first run after the offset between the SDC's reference register and the sign-off's on the hand-off SPEF.
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_SDC_DIR := views
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_JOBS := 4
SIGNOFF_RUN := build/signoff/$(SIGNOFF_NAME)

HANDOFF_NETLIST := $(BUILD)/views/$(TOP).v
HANDOFF_SPEF := $(BUILD)/views/$(TOP).spef

# The kit's clock gate carries a when condition on its clock arc that the timer takes as false once the test enable
# is held high, which would leave every gated register untimed in shift mode. The run-time copies drop that condition.
HANDOFF_LIB_DIR := $(HANDOFF_CHECK)/lib
seq_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
handoff_libs = $(patsubst $(LIB_DIR)/%,$(HANDOFF_LIB_DIR)/%,$(call seq_libs,$(1))) $(filter-out $(call seq_libs,$(1)),$(1)) \
  $(MACRO_LIB_FILES)
HANDOFF_LIBS_SS = $(call handoff_libs,$(SLOW_LIB_FILES))
HANDOFF_LIBS_FF = $(call handoff_libs,$(FAST_LIB_FILES))

$(HANDOFF_LIB_DIR)/copied: scripts/handoff.mk
	@mkdir -p $(@D)
	@for lib in $(call seq_libs,$(SLOW_LIB_FILES) $(FAST_LIB_FILES)); do \
	  copy=$(@D)/$$(basename $$lib); \
	  sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $$lib > $$copy || exit 1; \
	  test $$(diff $$lib $$copy | grep -c '^<.*when') -gt 0 || { echo "$$lib: no clock gate condition to drop"; exit 1; }; \
	done
	@touch $@

# $(call handoff_sta,CORNER,SDC,SPEF,REGISTERS,SLACKS,OUT)
define handoff_sta
TOP=$(TOP) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(2) \
  HANDOFF_SPEF=$(3) HANDOFF_REGISTERS=$(4) HANDOFF_SLACKS=$(5) HANDOFF_OUT=$(6) \
  sta -no_splash -exit scripts/handoff_timing.tcl > $(6).log 2>&1 || { tail -20 $(6).log; exit 1; }
endef

# $(call handoff_run,MODE,CORNER)
define handoff_run
$(HANDOFF_CHECK)/handoff_$(1)_$(2).tsv: $(HANDOFF_SDC_DIR)/$(VIEW_NAME)_$(1).sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
  $(SIGNOFF_RUN)/timing/$(1)/$(2)/sta.tsv scripts/handoff_timing.tcl scripts/handoff_check.py $(HANDOFF_LIB_DIR)/copied
	python3 scripts/handoff_check.py registers --sdc $$< --corner $(2) --facts $(SIGNOFF_RUN)/timing/$(1)/$(2)/sta.tsv \
	  --out $$@.registers
	$$(call handoff_sta,$(2),$$<,$(HANDOFF_SPEF),$$@.registers,1,$$@)
	python3 scripts/handoff_check.py figures --sdc $$< --corner $(2) --arrivals $$@.arrivals

$(HANDOFF_CHECK)/signoff_$(1)_$(2).tsv: $(HANDOFF_SDC_DIR)/$(VIEW_NAME)_$(1).sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
  $(SIGNOFF_RUN)/parasitics/$(2).spef $(SIGNOFF_RUN)/timing/$(1)/$(2)/sta.tsv scripts/handoff_timing.tcl \
  scripts/handoff_check.py $(HANDOFF_LIB_DIR)/copied
	python3 scripts/handoff_check.py signoff-registers --facts $(SIGNOFF_RUN)/timing/$(1)/$(2)/sta.tsv --out $$@.registers
	$$(call handoff_sta,$(2),$$<,$(SIGNOFF_RUN)/parasitics/$(2).spef,$$@.registers,0,$$@.measured)
	python3 scripts/handoff_check.py substitute --sdc $$< --corner $(2) --arrivals $$@.measured.arrivals \
	  --out $(HANDOFF_CHECK)/signoff_$(1)_$(2).sdc
	$$(call handoff_sta,$(2),$(HANDOFF_CHECK)/signoff_$(1)_$(2).sdc,$(SIGNOFF_RUN)/parasitics/$(2).spef,$$@.registers,1,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_run,$(mode),$(corner)))))

HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  hand-off:$(mode):$(corner):$(HANDOFF_CHECK)/handoff_$(mode)_$(corner).tsv \
  sign-off:$(mode):$(corner):$(HANDOFF_CHECK)/signoff_$(mode)_$(corner).tsv))

handoff-sdc-runs: $(foreach run,$(HANDOFF_RUNS),$(lastword $(subst :, ,$(run))))

check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK)
	@test -f $(SIGNOFF_RUN)/report.json || { echo "check-handoff-sdc: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc-runs
	python3 scripts/handoff_check.py compare --facts $(SIGNOFF_RUN)/timing --table $(HANDOFF_CHECK)/slack_by_group.txt \
	  $(foreach run,$(HANDOFF_RUNS),--run $(subst :, ,$(run)))

# The check must fail on a functional SDC whose pass-through input budget is 10 ps short.
HANDOFF_TEST := $(HANDOFF_CHECK)/budget_changed

check-handoff-sdc-test:
	@mkdir -p $(HANDOFF_TEST)/views
	sed -f tests/cases/handoff_sdc_budget.sed views/$(VIEW_NAME)_func.sdc > $(HANDOFF_TEST)/views/$(VIEW_NAME)_func.sdc
	@! cmp -s views/$(VIEW_NAME)_func.sdc $(HANDOFF_TEST)/views/$(VIEW_NAME)_func.sdc \
	  || { echo "check-handoff-sdc-test: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_CHECK=$(HANDOFF_TEST) HANDOFF_SDC_DIR=$(HANDOFF_TEST)/views \
	  HANDOFF_MODES=func HANDOFF_CORNERS=SS SIGNOFF_RUN=$(SIGNOFF_RUN) > $(HANDOFF_TEST)/check.log 2>&1; then \
	  echo "check-handoff-sdc-test: the check passed a changed budget"; exit 1; fi
	@grep -F 'FAIL func   SS     sign-off  pass-through in  setup  differs by' $(HANDOFF_TEST)/check.log \
	  || { tail -20 $(HANDOFF_TEST)/check.log; echo "check-handoff-sdc-test: the check failed without naming the budget"; exit 1; }
	@echo "check-handoff-sdc-test: the check fails as it must"
