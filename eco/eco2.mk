# ECO 2
# A metal-only change on release 1.2's routed database, made with its spare cells. The ECO's RTL and bench are
# release 1.0's with ECO 1's patches and then ECO 2's applied, in a copy under the ECO's build folder; rtl/ and tb/
# stay as released.
ECO2 := $(TOP)_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_regs.patch $(wildcard eco/eco2_bench.patch)
ECO2_STAMPS := $(ECO2_BUILD)/stamps

.PHONY: eco2-src eco2-synth

$(ECO2_STAMPS)/src: rtl/files.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO2_PATCHES) FORCE
	$(content_stamp)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for file in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO2_SRC) < $$file || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/applied

# SYNTHESIS
# The patched copy goes through release 1.0's synthesis script and settings unchanged.
ECO2_RTL_FILES = $(patsubst %,$(ECO2_SRC)/%,$(RTL_FILES))

$(ECO2_STAMPS)/synth: $(ECO2_STAMPS)/src $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(ECO2_BUILD)/synth/synth.v: $(ECO2_STAMPS)/synth $(ECO2_SRC)/applied
	@mkdir -p $(ECO2_BUILD)/synth
	RTL_FILES="$(ECO2_RTL_FILES)" $(call run_synthesis,$(ECO2_BUILD)/synth)

eco2-synth: $(ECO2_BUILD)/synth/synth.v

# CHANGED REGISTERS
ECO2_REGISTERS ?= $(ECO2_BUILD)/changed_registers.txt

$(ECO2_REGISTERS): $(ECO2_BUILD)/synth/synth.v $(ECO1_BUILD)/synth/synth.v scripts/eco_equiv.py tools/netlist_equivalence.sh
	$(MAKE) eco2-changed-registers

# CUT AND SPARES
# The changed registers' new data functions are built from nets of release 1.2's routed netlist and its free
# spare gates, nearest first.
ECO2_START := build/$(TOP)_r12/final
ECO2_LAYOUT ?= 1

.PHONY: eco2-cut eco2-final

ifeq ($(ECO2_LAYOUT),1)

# The latest arrival of every net at SS, on release 1.2's extracted wires, keeps late nets out of the change.
$(ECO2_STAMPS)/arrivals: $(ECO2_START).odb $(ECO2_REGISTERS) flow/eco2/arrivals.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk \
  $(ROUTER_HOOK_FILES) FORCE
	$(content_stamp)

$(ECO2_BUILD)/arrivals.tsv: $(ECO2_STAMPS)/arrivals
	@mkdir -p $(ECO2_BUILD)/logs
	ECO_REGISTERS="$$(grep -v '^#' $(ECO2_REGISTERS))" ARRIVALS_OUTPUT=$@ STAGE_INPUT=$(ECO2_START).odb \
	  FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=1 $(call run_stage,flow/eco2/arrivals.tcl,$(ECO2_BUILD)/logs/arrivals.log)

$(ECO2_STAMPS)/cut: $(ECO2_BUILD)/synth/synth.v $(ECO2_START).odb $(ECO2_REGISTERS) $(ECO2_STAMPS)/arrivals flow/eco_spares.py \
  flow/eco_cone.py scripts/netlist.py FORCE
	$(content_stamp)

$(ECO2_BUILD)/spares.tcl: $(ECO2_STAMPS)/cut $(ECO2_BUILD)/arrivals.tsv
	@mkdir -p $(ECO2_BUILD)/logs
	python3 flow/eco_spares.py --start $(ECO2_START).v --start-def $(ECO2_START).def --synth $(ECO2_BUILD)/synth/synth.v \
	  --registers $(ECO2_REGISTERS) --arrivals $(ECO2_BUILD)/arrivals.tsv --lib $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) \
	  --out-json $(ECO2_BUILD)/spares.json --out-tcl $@ > $(ECO2_BUILD)/logs/cut.log 2>&1 || { cat $(ECO2_BUILD)/logs/cut.log; exit 1; }
	@cat $(ECO2_BUILD)/logs/cut.log

eco2-cut: $(ECO2_BUILD)/spares.tcl

# WIRING
# Every cell keeps its master and place, and the fill stays. Only the nets whose pins change are routed again.
$(ECO2_STAMPS)/eco2_wire: $(ECO2_STAMPS)/cut $(ECO2_START).odb flow/eco2/wire.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk \
  $(ROUTER_HOOK_FILES) tools/hooks/eco/spare_layers.tcl tools/hooks/eco/spare_route.tcl FORCE
	$(content_stamp)

$(ECO2_BUILD)/eco2_wire.odb: $(ECO2_STAMPS)/eco2_wire $(ECO2_BUILD)/spares.tcl
	ECO_EDITS=$(ECO2_BUILD)/spares.tcl STAGE_INPUT=$(ECO2_START).odb STAGE_OUTPUT=$(ECO2_BUILD)/eco2_wire \
	  FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=1 $(call run_stage,flow/eco2/wire.tcl,$(ECO2_BUILD)/logs/eco2_wire.log)

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/eco2_wire.odb
	cp $(ECO2_BUILD)/eco2_wire.odb $@.new && cp $(ECO2_BUILD)/eco2_wire.def $(ECO2_BUILD)/final.def \
	  && cp $(ECO2_BUILD)/eco2_wire.v $(ECO2_BUILD)/final.v && mv $@.new $@

endif

# Release 1.2's layout is built first in its own sub-make, so the ECO's stages find its final database.
eco2-final: r12-final
	$(MAKE) --no-print-directory $(ECO2_BUILD)/final.odb

# HAND-OFF AND SIGN-OFF
# As for ECO 1, in a make of its own on the ECO's build folder, with no layout rules. Release 1.2's own checks
# apply to the ECO's layout too.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) SIGNOFF_NAME=$(ECO2) VIEW_NAME=$(ECO2) RELEASE_LAYOUT=0 \
  ECO_LAYOUT=0 ECO2_LAYOUT=0 R12_CHECKS=1 CHECKS=build/checks_$(ECO2)

.PHONY: eco2-gds eco2-views eco2-views-commit signoff-eco2 eco2-layers eco2-layers-test

eco2-gds: eco2-final
	$(ECO2_MAKE) gds

eco2-views: eco2-final
	$(ECO2_MAKE) views

eco2-views-commit: eco2-final
	$(ECO2_MAKE) views-commit

# The frozen check compares with release 1.2's final DEF, so that layout is finished first.
signoff-eco2: eco2-final $(ECO2_SRC)/applied
	$(ECO2_MAKE) signoff-layout
	$(MAKE) --no-print-directory eco2-layers eco2-layers-test eco2-equivalence eco2-equivalence-test eco2-gate-cases

# The masks that the change touched, net by net, against release 1.2's final DEF. The masks kept are those that
# the sign-off configuration's [frozen] layers names, and every unchanged mask must be named there.
# $(call eco2_mask_check,CONFIGURATION,REPORT)
eco2_mask_check = python3 scripts/def_layers.py --start $(ECO2_START).def --final $(ECO2_BUILD)/final.def \
  --tech-lef $(TECH_LEF) --config $(1) > $(2)

eco2-layers: eco2-final
	$(call eco2_mask_check,signoff/$(ECO2).toml,$(ECO2_BUILD)/layers.txt) \
	  || { grep -v '^net ' $(ECO2_BUILD)/layers.txt; exit 1; }
	@grep -v '^net ' $(ECO2_BUILD)/layers.txt

# The mask check must fail, with the line that each case expects, on a configuration that leaves an unchanged mask
# out and on one that names a changed mask as kept.
ECO2_LAYER_CASES := tests/cases/eco2_layers_v5_left_out.sed tests/cases/eco2_layers_m5_kept.sed

eco2-layers-test: eco2-final
	@for case in $(ECO2_LAYER_CASES); do \
	  sed -f $$case signoff/$(ECO2).toml > $(ECO2_BUILD)/layers_case.toml; \
	  if cmp -s signoff/$(ECO2).toml $(ECO2_BUILD)/layers_case.toml; then echo "$$case: changes nothing"; exit 1; fi; \
	  if $(call eco2_mask_check,$(ECO2_BUILD)/layers_case.toml,$(ECO2_BUILD)/layers_case.txt); then \
	    echo "$$case: the mask check passed"; exit 1; fi; \
	  expected="$$(sed -n 's/^# expect: //p' $$case)"; \
	  grep -qF "$$expected" $(ECO2_BUILD)/layers_case.txt || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: failed as it must: $$expected"; done

# CONTINUOUS INTEGRATION
# The patched synthesis must differ from release 1.2's at the cone's registers alone.
.PHONY: eco2-registers-check

eco2-registers-check: $(ECO2_REGISTERS)
	grep -v '^#' $(ECO2_REGISTERS) | sort > $(ECO2_BUILD)/changed_registers.sorted
	grep -v '^#' $(ECO2_CONE) | sort > $(ECO2_BUILD)/cone_registers.sorted
	@diff $(ECO2_BUILD)/changed_registers.sorted $(ECO2_BUILD)/cone_registers.sorted \
	  || { echo "eco2-registers-check: the patched synthesis changes other registers than $(ECO2_CONE) lists"; exit 1; }
	@echo "eco2-registers-check: PASS"

# RECORDS
# The spare cell list with the use that ECO 2 makes of each, and the free cells left in each cluster.
.PHONY: eco2-spares-list

eco2-spares-list: eco2-final
	python3 scripts/spares_list.py --def $(ECO2_START).def --out doc/spares.tsv --inset $(CORE_MARGIN_UM) \
	  --used $(ECO2_BUILD)/spares.json

# DRC DRAWS
# The sign-off's drc judges a draw of windows. Further draws with other seeds, each in a folder of its own, until
# the windows drawn reach every net that the change rerouted; the nets come from make eco2-layers.
ECO2_DRC_SEEDS ?= 1 2 3 4 5 6 7
ECO2_DRC_JOBS ?= 4

.PHONY: eco2-drc-draws eco2-drc-windows

eco2-drc-draws: eco2-gds
	for seed in $(ECO2_DRC_SEEDS); do \
	  signoff run signoff/$(ECO2).toml --only drc --seed $$seed -j $(ECO2_DRC_JOBS) \
	    --out build/signoff/$(ECO2)_drc_$$seed > build/signoff/$(ECO2)_drc_$$seed.log 2>&1 \
	    || { tail -5 build/signoff/$(ECO2)_drc_$$seed.log; exit 1; }; \
	  tail -1 build/signoff/$(ECO2)_drc_$$seed.log; done

eco2-drc-windows: eco2-layers
	grep '^net ' $(ECO2_BUILD)/layers.txt > $(ECO2_BUILD)/rerouted_nets.txt
	$(PYTHON_EXE) scripts/drc_windows.py --def $(ECO2_BUILD)/final.def --nets $(ECO2_BUILD)/rerouted_nets.txt \
	  --draw default=build/signoff/$(ECO2) $(foreach seed,$(ECO2_DRC_SEEDS),$(seed)=build/signoff/$(ECO2)_drc_$(seed)) \
	  > $(ECO2_BUILD)/drc_windows.txt || { tail -5 $(ECO2_BUILD)/drc_windows.txt; exit 1; }
	@grep -v '^draw .* window' $(ECO2_BUILD)/drc_windows.txt

# DRC ON THE WINDOWS THAT NO DRAW REACHED
# The sign-off's draw and seeds 1 to 24 left two windows on the change's nets undrawn (runs/eco2.rst, "DRC draws").
# The kit's own deck runs on each of them, cut with a halo from release 1.2's GDS and from ECO 2's, and a marker
# inside ECO 2's window that release 1.2's lacks fails. This stands beside the sign-off's drc, not for it.
ECO2_DRC_CLIPS ?= 12,4 15,2
ECO2_DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc

# $(call eco2_drc_clip_check,WINDOWS,WORK FOLDER,EXTRA ARGUMENTS)
eco2_drc_clip_check = $(PYTHON_EXE) scripts/drc_clips.py --base $(ECO2_START).gds --eco $(ECO2_BUILD)/final.gds \
  --def $(ECO2_BUILD)/final.def --deck $(ECO2_DRC_DECK) $(foreach window,$(1),--window $(window)) --work $(2) $(3)

.PHONY: eco2-drc-clips eco2-drc-clips-test

eco2-drc-clips: eco2-gds r12-gds
	$(call eco2_drc_clip_check,$(ECO2_DRC_CLIPS),$(ECO2_BUILD)/drc_clips) > $(ECO2_BUILD)/drc_clips.txt \
	  || { cat $(ECO2_BUILD)/drc_clips.txt; exit 1; }
	@cat $(ECO2_BUILD)/drc_clips.txt

# The clip check must fail, with the line that the case expects, when the case's shapes are added to ECO 2's cut.
ECO2_DRC_CLIP_CASE := tests/cases/eco2_drc_clip_m2_sliver.txt

eco2-drc-clips-test: eco2-gds r12-gds
	@if $(call eco2_drc_clip_check,$(firstword $(ECO2_DRC_CLIPS)),$(ECO2_BUILD)/drc_clips_test,--add-shapes \
	  $(ECO2_DRC_CLIP_CASE)) > $(ECO2_BUILD)/drc_clips_test.txt; then \
	  echo "$(ECO2_DRC_CLIP_CASE): the clip check passed"; exit 1; fi; \
	expected="$$(sed -n 's/^# expect: //p' $(ECO2_DRC_CLIP_CASE))"; \
	grep -qF "$$expected" $(ECO2_BUILD)/drc_clips_test.txt \
	  || { cat $(ECO2_BUILD)/drc_clips_test.txt; echo "$(ECO2_DRC_CLIP_CASE): failed without '$$expected'"; exit 1; }; \
	echo "$(ECO2_DRC_CLIP_CASE): failed as it must: $$expected"

# The spares that the change wired and the nets it rerouted, over release 1.2's die.
.PHONY: eco2-picture

eco2-picture: eco2-final
	$(PYTHON_EXE) scripts/eco_picture.py --release-def $(ECO2_START).def --eco-def $(ECO2_BUILD)/final.def \
	  --cone $(ECO2_BUILD)/spares.json --png doc/images/eco2.png --title "ECO 2 on release 1.2" \
	  --target "make eco2-picture" $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
