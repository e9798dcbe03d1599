SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# SYNTHESIS
# $(call run_synthesis,OUT_DIR)
define run_synthesis
SYNTH_OUT=$(1) $(SYNTH_TOOL) --run-record $(1)/record.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# LAYOUT STAGE
# The layout scripts source the router's own commands from the hooks.
ROUTER_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
export ROUTER_HOOKS := $(CURDIR)/tools/hooks

# $(call run_stage,SCRIPT,LOG)
define run_stage
$(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call try_stage,SCRIPT,LOG): a stage whose failure the caller judges
define try_stage
$(PNR_TOOL) -exit $(1) > $(2) 2>&1
endef

# $(call replace_lib_header,LIB,TEXT): the router writes its own name and version into a Liberty view's first line
define replace_lib_header
sed -i '1s|^/\* generated-by: .* \*/$$|/* $(2) */|' $(1)
endef

# EQUIVALENCE
# $(call run_equivalence,WORK_DIR,NETLIST)
define run_equivalence
tools/equivalence.sh $(1) $(2)
endef

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version

# SIMULATION
# Unit benches run four-state in the simulator, one bench a call.
UNIT_SIM := poppy sim
export UNIT_SIM

# SIZE BY UNIT
# $(call run_size_trial,OUT_DIR,LANES)
define run_size_trial
SIZE_OUT=$(1) PRP_LANES=$(2) $(SYNTH_TOOL) tools/size_by_unit.tcl > $(1)/size.log 2>&1 || { tail -20 $(1)/size.log; exit 1; }
endef
