.PHONY: eco1-changed-registers eco1-equivalence eco1-equivalence-test

# NETLISTS
# Release 1.0 is read from its own build folder, whatever BUILD is set to, and ECO 1 from its own.
ECO1_RELEASE_SYNTH ?= build/$(TOP)/synth/synth.v
ECO1_RELEASE_FINAL ?= build/$(TOP)/final.v
ECO1_PATCHED_SYNTH ?= $(ECO1_BUILD)/synth/synth.v
ECO1_FINAL ?= $(ECO1_BUILD)/final.v
ECO1_CONE ?= eco/eco1_cone.txt
ECO1_CHANGED_REGISTERS ?= $(ECO1_REGISTERS)
ECO1_COMPARE ?= $(ECO1_BUILD)/compare

# FUNCTIONAL MODE
# scan_en and test_mode are held low, as the func mode's case analysis holds them. The scan outputs are
# dropped, and the scan inputs stay free but reach no register while scan_en is low.
NETLIST_EQUIV_CLOCKS := clk pclk
NETLIST_EQUIV_HOLD := scan_en=0 test_mode=0
NETLIST_EQUIV_THREADS := 4

# $(call compare_netlists,GOLDEN,CANDIDATE,WORK_DIR,OPTIONS)
define compare_netlists
EQUIV_CLOCKS="$(NETLIST_EQUIV_CLOCKS)" EQUIV_HOLD="$(NETLIST_EQUIV_HOLD)" EQUIV_THREADS=$(NETLIST_EQUIV_THREADS) \
  python3 scripts/eco_equiv.py --golden $(1) --candidate $(2) --work $(3) \
  --checker tools/netlist_equivalence.sh --drop-port scan_out $(4)
endef

# CHANGED REGISTERS
# Release 1.0 synthesis against the patched RTL's synthesis. The list names every register whose next-state
# function moved, and the second comparison proves that nothing else did.
eco1-changed-registers:
	@mkdir -p $(ECO1_COMPARE)
	$(call compare_netlists,$(ECO1_RELEASE_SYNTH),$(ECO1_PATCHED_SYNTH),$(ECO1_COMPARE)/synth,\
	  --registers-out $(ECO1_CHANGED_REGISTERS)) > $(ECO1_COMPARE)/synth.log 2>&1 || \
	  { cat $(ECO1_COMPARE)/synth.log; exit 1; }
	@cat $(ECO1_COMPARE)/synth.log

# FINAL NETLISTS
# The differing points must be exactly those in the cone list.
eco1-equivalence:
	@mkdir -p $(ECO1_COMPARE)
	$(call compare_netlists,$(ECO1_RELEASE_FINAL),$(ECO1_FINAL),$(ECO1_COMPARE)/final,\
	  --exceptions $(ECO1_CONE) --registers-out $(ECO1_COMPARE)/final_registers.txt) \
	  > $(ECO1_COMPARE)/final.log 2>&1 || { cat $(ECO1_COMPARE)/final.log; exit 1; }
	@cat $(ECO1_COMPARE)/final.log

# SELF-TEST
# One more gate is changed in the ECO netlist, away from the intake, and the comparison must name its register.
ECO1_EXTRA_GATE_POINT := u_prp_builder.fin_status[8]

eco1-equivalence-test:
	@rm -rf $(ECO1_COMPARE)/extra_gate && mkdir -p $(ECO1_COMPARE)/extra_gate
	sed -f tests/cases/eco1_extra_gate.sed $(ECO1_FINAL) > $(ECO1_COMPARE)/extra_gate/final.v
	@if cmp -s $(ECO1_FINAL) $(ECO1_COMPARE)/extra_gate/final.v; then \
	  echo "eco1-equivalence-test: eco1_extra_gate.sed changed nothing"; exit 1; fi
	@if $(call compare_netlists,$(ECO1_RELEASE_FINAL),$(ECO1_COMPARE)/extra_gate/final.v,$(ECO1_COMPARE)/extra_gate,\
	  --exceptions $(ECO1_CONE)) > $(ECO1_COMPARE)/extra_gate.log 2>&1; then \
	  cat $(ECO1_COMPARE)/extra_gate.log; echo "eco1-equivalence-test: the comparison passed with the extra gate"; exit 1; fi
	@grep '^FAIL' $(ECO1_COMPARE)/extra_gate.log
	grep -q -F 'FAIL differs, not listed: $(ECO1_EXTRA_GATE_POINT)' $(ECO1_COMPARE)/extra_gate.log

# ECO 2
# Release 1.2's synthesis is ECO 1's. Its changed registers are found as ECO 1's are, and the final netlist is
# compared with release 1.2's.
ECO2_RELEASE_SYNTH ?= $(ECO1_BUILD)/synth/synth.v
ECO2_RELEASE_FINAL ?= build/$(TOP)_r12/final.v
ECO2_PATCHED_SYNTH ?= $(ECO2_BUILD)/synth/synth.v
ECO2_FINAL ?= $(ECO2_BUILD)/final.v
ECO2_CONE ?= eco/eco2_cone.txt
ECO2_COMPARE ?= $(ECO2_BUILD)/compare

.PHONY: eco2-changed-registers eco2-equivalence eco2-equivalence-test

eco2-changed-registers:
	@mkdir -p $(ECO2_COMPARE)
	$(call compare_netlists,$(ECO2_RELEASE_SYNTH),$(ECO2_PATCHED_SYNTH),$(ECO2_COMPARE)/synth,\
	  --registers-out $(ECO2_REGISTERS)) > $(ECO2_COMPARE)/synth.log 2>&1 || \
	  { cat $(ECO2_COMPARE)/synth.log; exit 1; }
	@cat $(ECO2_COMPARE)/synth.log

# The final netlists of releases 1.2 and 1.3 differ at the cone's registers alone.
eco2-equivalence:
	@mkdir -p $(ECO2_COMPARE)
	$(call compare_netlists,$(ECO2_RELEASE_FINAL),$(ECO2_FINAL),$(ECO2_COMPARE)/final,\
	  --exceptions $(ECO2_CONE) --registers-out $(ECO2_COMPARE)/final_registers.txt) \
	  > $(ECO2_COMPARE)/final.log 2>&1 || { cat $(ECO2_COMPARE)/final.log; exit 1; }
	@cat $(ECO2_COMPARE)/final.log

# A wrong cut: one changed register keeps its old data net, and the comparison must name it.
ECO2_WRONG_CUT_POINT := u_regs.reg_rdata[1]

eco2-equivalence-test:
	@rm -rf $(ECO2_COMPARE)/wrong_cut && mkdir -p $(ECO2_COMPARE)/wrong_cut
	sed -f tests/cases/eco2_wrong_cut.sed $(ECO2_FINAL) > $(ECO2_COMPARE)/wrong_cut/final.v
	@if cmp -s $(ECO2_FINAL) $(ECO2_COMPARE)/wrong_cut/final.v; then \
	  echo "eco2-equivalence-test: eco2_wrong_cut.sed changed nothing"; exit 1; fi
	@if $(call compare_netlists,$(ECO2_RELEASE_FINAL),$(ECO2_COMPARE)/wrong_cut/final.v,$(ECO2_COMPARE)/wrong_cut,\
	  --exceptions $(ECO2_CONE)) > $(ECO2_COMPARE)/wrong_cut.log 2>&1; then \
	  cat $(ECO2_COMPARE)/wrong_cut.log; echo "eco2-equivalence-test: the comparison passed the wrong cut"; exit 1; fi
	@grep '^FAIL' $(ECO2_COMPARE)/wrong_cut.log
	grep -q -F 'FAIL listed, does not differ: $(ECO2_WRONG_CUT_POINT)' $(ECO2_COMPARE)/wrong_cut.log
