# ECO 1
# The ECO's RTL and bench are release 1.0's with the patches in eco/ applied, in a copy under the ECO's build folder.
# rtl/ and tb/ stay as released, so that make still rebuilds release 1.0.
ECO1 := $(TOP)_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/eco1_intake.patch $(wildcard eco/eco1_bench.patch)
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO_LAYOUT ?= 1
ECO1_HOOK_FILES := $(wildcard tools/hooks/eco/*.tcl)

.PHONY: eco1-src eco1-synth eco1-cone eco1-place eco1-route eco1-final eco1-gds eco1-views eco1-views-commit signoff-eco1 \
  eco1-mutants eco1-registers-check

$(ECO1_STAMPS)/src: rtl/files.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCHES) FORCE
	$(content_stamp)

$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO1_SRC) < $$file || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/applied

# SYNTHESIS
# The patched copy goes through release 1.0's synthesis script and settings unchanged.
ECO1_RTL_FILES = $(patsubst %,$(ECO1_SRC)/%,$(RTL_FILES))

$(ECO1_STAMPS)/synth: $(ECO1_STAMPS)/src $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(ECO1_BUILD)/synth/synth.v: $(ECO1_STAMPS)/synth $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_BUILD)/synth
	RTL_FILES="$(ECO1_RTL_FILES)" $(call run_synthesis,$(ECO1_BUILD)/synth)

eco1-synth: $(ECO1_BUILD)/synth/synth.v

# CONE
# The changed registers come from an equivalence run of the release synthesis against the patched one. Their
# fan-in cones in the patched netlist are cut where a net equals one of the release database, and the rest is
# added to that database.
ECO1_START := $(RELEASE_BUILD)/final
ECO1_REGISTERS ?= $(ECO1_BUILD)/changed_registers.txt

ifeq ($(ECO_LAYOUT),1)

$(ECO1_STAMPS)/cone: $(ECO1_BUILD)/synth/synth.v $(ECO1_START).odb $(ECO1_REGISTERS) flow/eco_cone.py scripts/netlist.py FORCE
	$(content_stamp)

$(ECO1_BUILD)/cone.tcl: $(ECO1_STAMPS)/cone
	python3 flow/eco_cone.py --start $(ECO1_START).v --start-def $(ECO1_START).def --synth $(ECO1_BUILD)/synth/synth.v \
	  --registers $(ECO1_REGISTERS) --lib $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) \
	  --out-json $(ECO1_BUILD)/cone.json --out-tcl $@

$(ECO1_REGISTERS): $(ECO1_BUILD)/synth/synth.v $(RELEASE_BUILD)/synth/synth.v scripts/eco_equiv.py tools/netlist_equivalence.sh
	$(MAKE) eco1-changed-registers

eco1-cone: $(ECO1_BUILD)/cone.tcl

# LAYOUT
# Release cells keep their places and sizes. Only the new cells are placed and repaired, and only the nets whose
# pins changed are routed again.
ECO1_SETUP_MARGIN := 50
ECO1_HOLD_MARGIN := 10
export ECO_SETUP_MARGIN := $(ECO1_SETUP_MARGIN)
export ECO_HOLD_MARGIN := $(ECO1_HOLD_MARGIN)

$(ECO1_STAMPS)/eco1_place: $(ECO1_BUILD)/cone.tcl $(ECO1_START).odb flow/eco_place.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk \
  $(ROUTER_HOOK_FILES) $(ECO1_HOOK_FILES) FORCE
	$(content_stamp)

$(ECO1_BUILD)/eco1_place.odb: $(ECO1_STAMPS)/eco1_place
	@mkdir -p $(ECO1_BUILD)/logs
	ECO_EDITS=$(ECO1_BUILD)/cone.tcl STAGE_INPUT=$(ECO1_START).odb STAGE_OUTPUT=$(ECO1_BUILD)/eco1_place \
	  FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=1 $(call run_stage,flow/eco_place.tcl,$(ECO1_BUILD)/logs/eco1_place.log)

eco1-place: $(ECO1_BUILD)/eco1_place.odb

$(ECO1_STAMPS)/eco1_route: $(ECO1_STAMPS)/eco1_place flow/eco_route.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk $(ROUTER_HOOK_FILES) \
  $(ECO1_HOOK_FILES) FORCE
	$(content_stamp)

$(ECO1_BUILD)/eco1_route.odb: $(ECO1_STAMPS)/eco1_route $(ECO1_BUILD)/eco1_place.odb
	ECO_REGISTERS="$$(grep -v '^#' $(ECO1_REGISTERS))" STAGE_INPUT=$(ECO1_BUILD)/eco1_place.odb STAGE_OUTPUT=$(ECO1_BUILD)/eco1_route \
	  FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=1 $(call run_stage,flow/eco_route.tcl,$(ECO1_BUILD)/logs/eco1_route.log)

eco1-route: $(ECO1_BUILD)/eco1_route.odb

# FILL
$(ECO1_STAMPS)/final: $(ECO1_STAMPS)/eco1_route flow/fill.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk $(ROUTER_HOOK_FILES) FORCE
	$(content_stamp)

$(ECO1_BUILD)/final.odb: $(ECO1_STAMPS)/final $(ECO1_BUILD)/eco1_route.odb
	STAGE_INPUT=$(ECO1_BUILD)/eco1_route.odb STAGE_OUTPUT=$(ECO1_BUILD)/final \
	  FLOW_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_TREE_BUILT=1 $(call run_stage,flow/fill.tcl,$(ECO1_BUILD)/logs/final.log)

eco1-final: $(ECO1_BUILD)/final.odb

endif

# HAND-OFF AND SIGN-OFF
# The release's rules for the GDS, the views, the sign-off and the own checks are made again on the ECO's build
# folder, in a make of their own that takes the ECO's final database as it stands. That make and every make below
# it have no layout rules, neither the release's nor the ECO's.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) SIGNOFF_NAME=$(ECO1) VIEW_NAME=$(ECO1) RELEASE_LAYOUT=0 \
  ECO_LAYOUT=0 CHECKS=build/checks_$(ECO1)

eco1-gds: $(ECO1_BUILD)/final.odb
	$(ECO1_MAKE) gds

eco1-views: $(ECO1_BUILD)/final.odb
	$(ECO1_MAKE) views

eco1-views-commit: $(ECO1_BUILD)/final.odb
	$(ECO1_MAKE) views-commit

signoff-eco1: $(ECO1_BUILD)/final.odb $(ECO1_SRC)/applied
	$(ECO1_MAKE) signoff-layout

# CONTINUOUS INTEGRATION
# The ECO's design and bench checks, coverage and mutants run on the patched copy, and the patched synthesis must
# differ from the release's at the cone's registers alone.
eco1-mutants: $(ECO1_SRC)/applied
	signoff run signoff/$(ECO1).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO1)_mutants

eco1-registers-check: $(ECO1_REGISTERS)
	grep -v '^#' $(ECO1_REGISTERS) | sort > $(ECO1_BUILD)/changed_registers.sorted
	grep -v '^#' $(ECO1_CONE) | sort > $(ECO1_BUILD)/cone_registers.sorted
	@diff $(ECO1_BUILD)/changed_registers.sorted $(ECO1_BUILD)/cone_registers.sorted \
	  || { echo "eco1-registers-check: the patched synthesis changes other registers than eco/eco1_cone.txt lists"; exit 1; }
	@echo "eco1-registers-check: PASS"
