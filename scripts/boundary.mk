.PHONY: boundary-figures boundary-doc check-views check-views-selftest check-pins check-pins-selftest

# INPUTS
# The routed DEF, the sign-off's parasitics of the same layout and the views built from it. BOUNDARY_RUN names the
# run in the generated table. The views are read and never made here, because their rules would start the whole
# flow in a build folder without stamps.
BOUNDARY_RUN ?= final2
BOUNDARY_DEF ?= $(BUILD)/final.def
BOUNDARY_VIEWS ?= $(BUILD)/views
SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
BOUNDARY_SDC := constraints/func.sdc
BOUNDARY := $(BUILD)/boundary
BOUNDARY_THREADS := 4

# CORNERS
# Each corner of flat timing goes with the view of the same corner.
BOUNDARY_CORNERS := SS TT FF
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))

# FLAT TIMING
# $(call flat_step,STEP,CORNER,OUT)
define flat_step
@mkdir -p $(BOUNDARY)
THREADS=$(BOUNDARY_THREADS) BOUNDARY_STEP=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_LIB_FILES="$(call corner_libs,$(2))" \
  BOUNDARY_DEF=$(BOUNDARY_DEF) BOUNDARY_SPEF=$(SIGNOFF_DIR)/parasitics/$(2).spef BOUNDARY_ROOT=$(CURDIR) \
  BOUNDARY_SDC=$(BOUNDARY_SDC) BOUNDARY_SLEWS=$(BOUNDARY)/slews_$(2).tsv BOUNDARY_OUT=$(3) \
  openroad -no_splash -no_init -exit scripts/boundary_timing.tcl > $(3:.tsv=.log) 2>&1 || { tail -20 $(3:.tsv=.log); exit 1; }
@test -f $(3) || { tail -20 $(3:.tsv=.log); echo "$(3) was not written"; exit 1; }
endef

$(BOUNDARY)/slews_%.tsv: $(BOUNDARY_DEF) $(SIGNOFF_DIR)/parasitics/%.spef $(BOUNDARY_SDC) scripts/boundary_timing.tcl
	$(call flat_step,slews,$*,$@)

$(BOUNDARY)/flat_%.tsv: $(BOUNDARY)/slews_%.tsv
	$(call flat_step,figures,$*,$@)

boundary-figures: $(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY)/flat_$(corner).tsv)

# BOUNDARY TABLE
boundary-doc: $(BOUNDARY)/flat_SS.tsv $(BOUNDARY)/flat_FF.tsv scripts/boundary_timing.py
	python3 scripts/boundary_timing.py --run $(BOUNDARY_RUN) --def $(BOUNDARY_DEF) --sdc $(BOUNDARY_SDC) \
	  --slews SS=$(BOUNDARY)/slews_SS.tsv FF=$(BOUNDARY)/slews_FF.tsv \
	  --flat SS=$(BOUNDARY)/flat_SS.tsv FF=$(BOUNDARY)/flat_FF.tsv --out doc/boundary_timing.rst

# VIEWS AGAINST FLAT TIMING
# Each view stands alone in a one-cell top under the block's own constraints and slews, and is timed as flat.
# $(call view_step,VIEW,CORNER,OUT)
define view_step
python3 scripts/check_views.py top --view $(1) --name $(TOP)_view --out $(3:.tsv=.v)
BOUNDARY_CORNER=$(2) VIEW_LIB=$(1) VIEW_TOP=$(3:.tsv=.v) VIEW_TOP_NAME=$(TOP)_view BOUNDARY_ROOT=$(CURDIR) \
  BOUNDARY_SDC=$(BOUNDARY_SDC) BOUNDARY_SLEWS=$(BOUNDARY)/slews_$(2).tsv BOUNDARY_OUT=$(3) \
  sta -no_splash -no_init -exit scripts/check_views.tcl > $(3:.tsv=.log) 2>&1 || { tail -20 $(3:.tsv=.log); exit 1; }
@test -f $(3) || { tail -20 $(3:.tsv=.log); echo "$(3) was not written"; exit 1; }
endef

# $(call view_rule,CORNER)
define view_rule
$(BOUNDARY)/view_$(call view_corner,$(1)).tsv: $(BOUNDARY)/slews_$(1).tsv scripts/check_views.tcl scripts/check_views.py \
  scripts/boundary_timing.tcl FORCE
	$$(call view_step,$(BOUNDARY_VIEWS)/$(TOP)_$(call view_corner,$(1)).lib,$(1),$$@)
endef
$(foreach corner,$(BOUNDARY_CORNERS),$(eval $(call view_rule,$(corner))))

VIEW_PAIRS := $(foreach corner,$(BOUNDARY_CORNERS),\
  --pair $(call view_corner,$(corner)) $(BOUNDARY)/flat_$(corner).tsv $(BOUNDARY)/view_$(call view_corner,$(corner)).tsv)

check-views: $(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY)/flat_$(corner).tsv $(BOUNDARY)/view_$(call view_corner,$(corner)).tsv)
	python3 scripts/check_views.py compare $(VIEW_PAIRS) --out $(BOUNDARY)/views.tsv

# The check must fail on a slow view whose late clock to output of pt_out_data[0] is scaled by 1.2, on a view that
# is missing and on figures cut short. The view's own figures stand in for flat timing, so that the scaled arc is the
# only difference.
VIEW_TEST := $(BOUNDARY)/selftest

check-views-selftest: $(BOUNDARY)/view_slow.tsv
	@mkdir -p $(VIEW_TEST)
	python3 tests/cases/view_arc_scaled.py --pin 'pt_out_data[0]' --scale 1.2 \
	  $(BOUNDARY_VIEWS)/$(TOP)_slow.lib $(VIEW_TEST)/$(TOP)_slow.lib
	$(call view_step,$(VIEW_TEST)/$(TOP)_slow.lib,SS,$(VIEW_TEST)/view_slow.tsv)
	python3 scripts/check_views.py compare --pair slow $(BOUNDARY)/view_slow.tsv $(BOUNDARY)/view_slow.tsv \
	  --out $(VIEW_TEST)/same.tsv > $(VIEW_TEST)/same.log
	@if python3 scripts/check_views.py compare --pair slow $(BOUNDARY)/view_slow.tsv $(VIEW_TEST)/view_slow.tsv \
	  --out $(VIEW_TEST)/scaled.tsv > $(VIEW_TEST)/scaled.log; then \
	  echo "check-views-selftest: the check passed a scaled arc"; exit 1; fi
	grep -P '^slow\tpt_out_data\tlate\t.*FAIL' $(VIEW_TEST)/scaled.log
	@if python3 scripts/check_views.py top --view $(VIEW_TEST)/missing.lib --name $(TOP)_view \
	  --out $(VIEW_TEST)/missing.v > $(VIEW_TEST)/missing.log; then \
	  echo "check-views-selftest: the check passed a missing view"; exit 1; fi
	grep -F 'check-views: FAIL cannot read' $(VIEW_TEST)/missing.log
	head -40 $(BOUNDARY)/view_slow.tsv > $(VIEW_TEST)/cut.tsv
	@if python3 scripts/check_views.py compare --pair slow $(BOUNDARY)/view_slow.tsv $(VIEW_TEST)/cut.tsv \
	  --out $(VIEW_TEST)/cut_result.tsv > $(VIEW_TEST)/cut.log; then \
	  echo "check-views-selftest: the check passed figures cut short"; exit 1; fi
	grep -F 'no end line' $(VIEW_TEST)/cut.log
	@echo "check-views-selftest: PASS"

# PINS
check-pins:
	python3 scripts/check_pins.py --def $(BOUNDARY_DEF) --lef views/$(VIEW_NAME).lef

# The check must fail on a LEF in which two bits of pt_in_data trade names.
check-pins-selftest:
	@mkdir -p $(BOUNDARY)
	sed -f tests/cases/lef_pins_swapped.sed views/$(VIEW_NAME).lef > $(BOUNDARY)/pins_swapped.lef
	@if python3 scripts/check_pins.py --def $(BOUNDARY_DEF) --lef $(BOUNDARY)/pins_swapped.lef \
	  > $(BOUNDARY)/pins_swapped.log; then echo "check-pins-selftest: the check passed swapped pins"; exit 1; fi
	grep -F 'FAIL pt_in_data[0]' $(BOUNDARY)/pins_swapped.log
	grep -F 'out of order' $(BOUNDARY)/pins_swapped.log
	@echo "check-pins-selftest: PASS"
