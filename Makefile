TOP := flexen_nie
BUILD ?= build/$(TOP)
RELEASE_BUILD := build/$(TOP)

# The sign-off configuration and the committed hand-off views of the layout in BUILD. An ECO's sign-off sets all
# three for its own build folder, and RELEASE_LAYOUT to 0, so that no release stage is made there.
SIGNOFF_NAME ?= $(TOP)
VIEW_NAME ?= $(TOP)
RELEASE_LAYOUT ?= 1
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/boundary.mk
include tests/tests.mk

# DESIGN
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# KIT
# Flops come in their slow-corner views of three thresholds; the macros have only a typical view.
VT_FLAVORS := LVT RVT SLVT
SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIB_FILES := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x34.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# Small drives that congest, the flop without a scan twin, negative-edge flops and latches stay out.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*

# SETTINGS BY STAGE
SYNTH_EFFORT := medium

# The outline was fixed at the RTL freeze: 6,212 sites by 584 rows (doc/plan.rst, "Floorplan").
CORE_WIDTH_UM := 335.448
CORE_HEIGHT_UM := 157.68
CORE_MARGIN_UM := 2.16
MAX_START_UTIL := 0.55

PLACE_DENSITY := 0.40
RESET_SYNC_STAGE := hold_stage
EQUIV_BUDGET_S := 1200

export TOP THREADS PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS
export RTL_FILES SYNTH_EFFORT PLACE_DENSITY RESET_SYNC_STAGE EQUIV_BUDGET_S
export CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MARGIN_UM MAX_START_UTIL
export FLOW_DIR := $(CURDIR)/flow
export FLOW_SDC := $(CURDIR)/$(FUNC_SDC)
export SYNTH_SDC := $(FUNC_SDC)

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SETTINGS = $(TOP) $(VT_FLAVORS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(PLACE_DENSITY) $(RESET_SYNC_STAGE) $(PLATFORM_DIR) \
  $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(CORE_MARGIN_UM) $(MAX_START_UTIL)

# A stamp holds the hash of its inputs' content and settings, and is rewritten only when that hash changes, so
# that a stage reruns on new content and never on a new date alone.
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn taps scan place cts global-route route eco final gds views views-commit signoff signoff-layout signoff-partial report-place report-cts report-route ci-flow check-floorplan-test check-outline-test equivalence early clean FORCE
all: place

# SYNTHESIS
ifeq ($(RELEASE_LAYOUT),1)
$(STAMPS)/synth: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(BUILD)/synth/synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth)

endif

synth: $(BUILD)/synth/synth.v

# LAYOUT STAGES
# $(call layout_stage,NAME,INPUT,SCRIPT[,SDC,AFTER_TREE,MORE_SCRIPTS])
define layout_stage
$(STAMPS)/$(1): $(2) flow/$(3) flow/load.tcl $(6) $(or $(4),$(FUNC_SDC)) tools/tools.mk $(ROUTER_HOOK_FILES) FORCE
	$$(content_stamp)

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$(2) STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) FLOW_SDC=$(CURDIR)/$(or $(4),$(FUNC_SDC)) \
	  CLOCK_TREE_BUILT=$(5) $$(call run_stage,flow/$(3),$(LOGS)/$(1).log)
endef

ifeq ($(RELEASE_LAYOUT),1)
$(eval $(call layout_stage,1_floorplan,$(BUILD)/synth/synth.v,floorplan.tcl))
$(eval $(call layout_stage,2_pdn,$(BUILD)/1_floorplan.odb,pdn.tcl))
$(eval $(call layout_stage,3_taps,$(BUILD)/2_pdn.odb,taps.tcl))
$(eval $(call layout_stage,4_scan_swap,$(BUILD)/3_taps.odb,scan_swap.tcl))
$(eval $(call layout_stage,5_global_place,$(BUILD)/4_scan_swap.odb,global_place.tcl))
$(eval $(call layout_stage,6_scan_stitch,$(BUILD)/5_global_place.odb,scan_stitch.tcl))
$(eval $(call layout_stage,7_detail_place,$(BUILD)/6_scan_stitch.odb,detail_place.tcl))
$(eval $(call layout_stage,8_cts,$(BUILD)/7_detail_place.odb,cts.tcl,,,flow/clock_groups.tcl))
$(eval $(call layout_stage,9_shift_hold,$(BUILD)/8_cts.odb,shift_hold.tcl,$(SHIFT_SDC),1))
$(eval $(call layout_stage,10_global_route,$(BUILD)/9_shift_hold.odb,global_route.tcl,$(FUNC_SDC),1))
$(eval $(call layout_stage,11_detail_route,$(BUILD)/10_global_route.odb,detail_route.tcl,$(FUNC_SDC),1))
$(eval $(call layout_stage,12_eco,$(BUILD)/11_detail_route.odb,eco.tcl,$(FUNC_SDC),1,flow/clock_groups.tcl))
$(eval $(call layout_stage,final,$(BUILD)/12_eco.odb,fill.tcl,$(FUNC_SDC),1))
endif

# GDS
# The macros have no layout in the kit, so their cells stay empty in the stream.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(STAMPS)/gds: $(BUILD)/final.odb flow/merge_gds.py FORCE
	$(content_stamp)

$(BUILD)/final.gds: $(STAMPS)/gds
	python3 flow/merge_gds.py --def $(BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }

floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
taps: $(BUILD)/3_taps.odb
scan: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_detail_place.odb
cts: $(BUILD)/9_shift_hold.odb
global-route: $(BUILD)/10_global_route.odb
route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# HAND-OFF VIEWS
# Liberty for each corner in a session of its own, from the functional constraints without their driving cells,
# which write_timing_model would fold into every arc. The hand-off SDCs stand alone, with the mean clock arrival that
# their port budgets count from measured at each corner and written in as figures.
# Both modes take the arrivals measured under the functional constraints. Shift mode holds the clock gates' test
# enable high, and the kit's clock gate then passes no rising edge, so the gated registers would drop out of the mean.
# make views builds in $(VIEWS) only, and views-commit copies the hand-off views into views/.
VIEWS := $(BUILD)/views
MODEL_SDC := $(VIEWS)/$(TOP)_model.sdc
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

# The SPEF of the hand-off, extracted by OpenROAD as the sign-off extracts, which every view is timed on.
VIEW_SPEF := $(VIEWS)/$(TOP).spef

$(VIEW_SPEF): $(BUILD)/final.odb flow/extract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	EXTRACT_DEF=$(BUILD)/final.def EXTRACT_SPEF=$@ openroad -no_splash -no_init -exit flow/extract.tcl \
	  > $(LOGS)/extract.log 2>&1 || { tail -20 $(LOGS)/extract.log; exit 1; }

$(MODEL_SDC): $(FUNC_SDC) $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	{ echo '# Written by make views from the functional constraints, without their driving cells.'; \
	  grep -v '^set_driving_cell' $(FUNC_SDC); } > $@

# $(call view_corner,CORNER,LIBRARIES)
define view_corner
$(VIEWS)/$(TOP)_$(1).lib: $(BUILD)/final.odb $(VIEW_SPEF) $(MODEL_SDC) flow/views.tcl flow/view_session.tcl $(ROUTER_HOOK_FILES)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(BUILD)/final.odb VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(CURDIR)/$(MODEL_SDC) VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" \
	  VIEW_OUTPUT=$(VIEWS)/$(TOP) $$(call run_stage,flow/views.tcl,$(LOGS)/views_$(1).log)
	$$(call replace_lib_header,$$@,Generated by make views from the routed database at the $(1) corner.)
	@head -1 $$@ | grep -q '^/\* Generated by make views' || { echo "$$@: the tool's header line was not replaced"; exit 1; }

$(VIEWS)/clock_arrival_$(1).tsv: $(BUILD)/final.odb $(VIEW_SPEF) $(FUNC_SDC) flow/clock_arrival.tcl flow/view_session.tcl $(ROUTER_HOOK_FILES)
	@mkdir -p $(VIEWS) $(LOGS)
	STAGE_INPUT=$(BUILD)/final.odb VIEW_SPEF=$(VIEW_SPEF) FLOW_SDC=$(CURDIR)/$(FUNC_SDC) VIEW_LIB_FILES="$(2)" ARRIVAL_OUTPUT=$$@ \
	  $$(call run_stage,flow/clock_arrival.tcl,$(LOGS)/clock_arrival_$(1).log)
endef
$(eval $(call view_corner,slow,$(SLOW_LIB_FILES)))
$(eval $(call view_corner,typical,$(TYPICAL_LIB_FILES)))
$(eval $(call view_corner,fast,$(FAST_LIB_FILES)))

$(VIEWS)/$(TOP)_func.sdc: $(FUNC_SDC)
$(VIEWS)/$(TOP)_shift.sdc: $(SHIFT_SDC)
$(HANDOFF_SDCS): $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clock_arrival_$(corner).tsv) flow/handoff_sdc.py
	python3 flow/handoff_sdc.py --sdc $(filter constraints/%,$^) --out $@ --arrivals SS=$(VIEWS)/clock_arrival_slow.tsv \
	  TT=$(VIEWS)/clock_arrival_typical.tsv FF=$(VIEWS)/clock_arrival_fast.tsv

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_slow.lib flow/order_lef_pins.py
	python3 flow/order_lef_pins.py --lef $(VIEWS)/$(TOP).unordered.lef --out $@

views: $(BUILD)/final.gds $(VIEWS)/$(TOP).lef $(VIEW_LIBS) $(HANDOFF_SDCS)

# The committed copies, which every sign-off compares with the ones it has just built, under the name of the
# layout's release.
views-commit: views
	cp $(VIEWS)/$(TOP).lef views/$(VIEW_NAME).lef
	$(foreach file,$(VIEW_LIBS) $(HANDOFF_SDCS),cp $(file) views/$(VIEW_NAME)$(patsubst $(VIEWS)/$(TOP)%,%,$(file)) &&) true

# SIGN-OFF
# For a layout, one whole run of the sign-off command, then the project's own checks, the hand-off SDC against the
# run's port slacks, the Liberty views against flat timing, and the LEF's pins against the routed DEF.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs. make signoff does this for release 1.4, the
# current release. The targets of the earlier releases (signoff-layout for 1.0, signoff-eco1, signoff-r12 and
# signoff-eco2) stay as they were at commit 834230c, which built and signed off all four.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: signoff-r14

signoff-layout: $(BUILD)/final.gds views
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	$(MAKE) check-handoff-sdc
	$(MAKE) check-views
	$(MAKE) check-pins

# Between layouts, the timing and clock groups alone.
signoff-partial: $(BUILD)/final.gds
	signoff run signoff/$(SIGNOFF_NAME).toml --only slack,electrical,clocks --out build/signoff_partial/$(SIGNOFF_NAME)

# CI FLOW
# The constraint checks read the log of a session that loads the stitched design, because the timer reports a
# name that matches nothing and an unconstrained endpoint only as warnings.
ci-flow: $(BUILD)/6_scan_stitch.odb check-floorplan-test check-outline-test
	STAGE_INPUT=$(BUILD)/6_scan_stitch.odb $(call run_stage,flow/check_placed.tcl,$(LOGS)/check_placed.log)
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|does nothing)|^Warning: There (is|are) ' $(LOGS)/check_placed.log; then \
	  echo "ci-flow: constraint faults above"; exit 1; fi
	@grep -h '^FLOORPLAN\|^SCAN' $(LOGS)/1_floorplan.log $(LOGS)/4_scan_swap.log $(LOGS)/6_scan_stitch.log
	python3 scripts/check_floorplan.py --def $(BUILD)/6_scan_stitch.def --util-def $(BUILD)/4_scan_swap.def --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow
	@echo "ci-flow: passed"

# The floorplan check must fail on a placement whose CQ east macro is mirrored.
check-floorplan-test: $(BUILD)/6_scan_stitch.odb
	sed -f tests/cases/floorplan_east_mirrored.sed $(BUILD)/6_scan_stitch.def > $(BUILD)/floorplan_east_mirrored.def
	@if python3 scripts/check_floorplan.py --def $(BUILD)/floorplan_east_mirrored.def --util-def $(BUILD)/4_scan_swap.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow > $(BUILD)/floorplan_east_mirrored.txt; then \
	  echo "check-floorplan-test: the check passed a mirrored east macro"; exit 1; fi
	grep -F 'FAIL u_mem_banks.u_pair_cq.u_sram_east.u_macro is FN, not R0' $(BUILD)/floorplan_east_mirrored.txt

# The floorplan must stop on a netlist that no longer fits the fixed core, here with the limit set under 52%.
check-outline-test: $(BUILD)/synth/synth.v
	@mkdir -p $(BUILD)/outline_test
	@if SYNTH_NETLIST=$(BUILD)/synth/synth.v STAGE_INPUT=$(BUILD)/synth/synth.v STAGE_OUTPUT=$(BUILD)/outline_test/1_floorplan \
	  MAX_START_UTIL=0.50 $(call try_stage,flow/floorplan.tcl,$(BUILD)/outline_test/floorplan.log); then \
	  echo "check-outline-test: the floorplan took a netlist over its utilization limit"; exit 1; fi
	grep -F 'fill 52.0% of the fixed core, over the limit of 50.0%' $(BUILD)/outline_test/floorplan.log

# EQUIVALENCE
equivalence: $(BUILD)/6_scan_stitch.odb
	SYNTH_STAGES=$(BUILD)/synth/stages $(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/6_scan_stitch.v)

# EARLY SIGN-OFF
early: $(BUILD)/6_scan_stitch.odb
	signoff run signoff/$(TOP).toml -j 4 --early $(BUILD)/6_scan_stitch.def --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

# TIMING BY MODE
# Each mode is timed alone, as sign-off does, with scan enable under its mode's case analysis.
# $(call report_modes,STAGE,AFTER_TREE[,ROUTED])
define report_modes
STAGE_INPUT=$(BUILD)/$(1).odb FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=$(2) ROUTED=$(3) $(call run_stage,flow/report_timing.tcl,$(LOGS)/timing_$(1)_func.log)
STAGE_INPUT=$(BUILD)/$(1).odb FLOW_SDC=$(CURDIR)/$(SHIFT_SDC) CLOCK_TREE_BUILT=$(2) ROUTED=$(3) $(call run_stage,flow/report_timing.tcl,$(LOGS)/timing_$(1)_shift.log)
grep -h '^TIMING\|^worst slack\|^tns\|^ARRIVAL' $(LOGS)/timing_$(1)_func.log $(LOGS)/timing_$(1)_shift.log
endef

report-place: $(BUILD)/7_detail_place.odb
	$(call report_modes,7_detail_place,0)

report-cts: $(BUILD)/9_shift_hold.odb
	$(call report_modes,9_shift_hold,1)

report-route: $(BUILD)/final.odb
	$(call report_modes,final,1,1)

# ECOS
# Included last, because their rules name the release's settings above.
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include scripts/eco_equiv.mk
include scripts/eco_picture.mk
include tests/eco1.mk
include tests/eco2.mk
include tests/eco3.mk
include flow/r12/r12.mk
include flow/r14/r14.mk
