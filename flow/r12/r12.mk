# RELEASE 1.2
# Release 1.1's function, from the ECO's synthesis, laid out anew on release 1.0's outline and pins. Its stages run
# in a sub-make with BUILD set to their own folder and RELEASE_LAYOUT=r12.
R12 := $(TOP)_r12
R12_BUILD := build/$(R12)
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD) SIGNOFF_NAME=$(R12) VIEW_NAME=$(R12) RELEASE_LAYOUT=r12 \
  ECO_LAYOUT=0 CHECKS=build/checks_$(R12) LAYOUT_NETLIST=$(ECO1_BUILD)/synth/synth.v

.PHONY: r12-place r12-cts r12-global-route r12-final r12-gds r12-views r12-views-commit signoff-r12 r12-correlation \
  r12-power-groups r12-spares-list r12-chain-table r12-early r12-picture

# Release 1.4 runs the same stages on its own netlist (flow/r14/r14.mk).
ifneq ($(filter r12 r14,$(RELEASE_LAYOUT)),)
# The pins are release 1.0's, placed at its floorplan, which ECO 1 kept. CI can make them without a routed layout.
export PIN_SOURCE_DEF := $(CURDIR)/$(RELEASE_BUILD)/1_floorplan.def
R12_HOOKS := flow/r12/references.tcl flow/r12/hold_rules.tcl $(wildcard tools/hooks/r12/*.tcl)
$(eval $(call layout_stage,1_floorplan,$(LAYOUT_NETLIST),floorplan.tcl))
$(eval $(call layout_stage,2_pins,$(BUILD)/1_floorplan.odb,r12/pins.tcl,,,$(RELEASE_BUILD)/1_floorplan.def))
$(eval $(call layout_stage,3_pdn,$(BUILD)/2_pins.odb,pdn.tcl))
$(eval $(call layout_stage,4_taps,$(BUILD)/3_pdn.odb,taps.tcl))
$(eval $(call layout_stage,5_scan_swap,$(BUILD)/4_taps.odb,scan_swap.tcl))
$(eval $(call layout_stage,6_global_place,$(BUILD)/5_scan_swap.odb,r12/global_place.tcl))
$(eval $(call layout_stage,7_spares,$(BUILD)/6_global_place.odb,r12/spares.tcl))
$(eval $(call layout_stage,8_scan_stitch,$(BUILD)/7_spares.odb,scan_stitch.tcl))
$(eval $(call layout_stage,9_detail_place,$(BUILD)/8_scan_stitch.odb,detail_place.tcl))
$(eval $(call layout_stage,10_cts,$(BUILD)/9_detail_place.odb,r12/cts.tcl,,,flow/clock_groups.tcl flow/r12/scan_restitch.tcl $(R12_HOOKS)))
$(eval $(call layout_stage,11_shift_hold,$(BUILD)/10_cts.odb,r12/shift_hold.tcl,$(SHIFT_SDC),1,$(R12_HOOKS)))
$(eval $(call layout_stage,12_global_route,$(BUILD)/11_shift_hold.odb,r12/global_route.tcl,$(FUNC_SDC),1,$(R12_HOOKS)))
$(eval $(call layout_stage,13_detail_route,$(BUILD)/12_global_route.odb,detail_route.tcl,$(FUNC_SDC),1))
$(eval $(call layout_stage,14_eco,$(BUILD)/13_detail_route.odb,r12/eco.tcl,$(FUNC_SDC),1,flow/clock_groups.tcl $(R12_HOOKS)))
ifeq ($(RELEASE_LAYOUT),r14)
$(eval $(call layout_stage,15_shift_hold_eco,$(BUILD)/14_eco.odb,r14/shift_hold_eco.tcl,$(SHIFT_SDC),1,flow/r12/references.tcl))
$(eval $(call layout_stage,final,$(BUILD)/15_shift_hold_eco.odb,fill.tcl,$(FUNC_SDC),1))
else
$(eval $(call layout_stage,final,$(BUILD)/14_eco.odb,fill.tcl,$(FUNC_SDC),1))
endif
endif

r12-place: $(ECO1_BUILD)/synth/synth.v $(RELEASE_BUILD)/1_floorplan.odb
	$(R12_MAKE) $(R12_BUILD)/9_detail_place.odb

r12-cts: $(ECO1_BUILD)/synth/synth.v $(RELEASE_BUILD)/1_floorplan.odb
	$(R12_MAKE) $(R12_BUILD)/11_shift_hold.odb

r12-global-route: $(ECO1_BUILD)/synth/synth.v $(RELEASE_BUILD)/1_floorplan.odb
	$(R12_MAKE) $(R12_BUILD)/12_global_route.odb

r12-final: $(ECO1_BUILD)/synth/synth.v $(RELEASE_BUILD)/1_floorplan.odb
	$(R12_MAKE) $(R12_BUILD)/final.odb

r12-gds: r12-final
	$(R12_MAKE) gds

r12-views: r12-final
	$(R12_MAKE) views

r12-views-commit: r12-final
	$(R12_MAKE) views-commit

# The frozen check compares with ECO 1's final DEF, so under make -j that database must be built first.
signoff-r12: r12-final $(ECO1_SRC)/applied $(ECO1_BUILD)/final.odb
	$(R12_MAKE) signoff-layout

# RECORDS
# Tables of the run record, from release 1.2's database and its sign-off run, and from release 1.1's for the side
# by side. The router's sessions time the final database as the flow does, one mode a session.
R12_RECORDS := build/records_$(R12)

# $(call endpoint_slacks,BUILD,MODE,OUT,OWN_REFERENCES)
define endpoint_slacks
@mkdir -p $(dir $(3))
THREADS=4 STAGE_INPUT=$(1)/final.odb FLOW_SDC=$(CURDIR)/constraints/$(2).sdc CLOCK_TREE_BUILT=1 SLACKS_OUT=$(3) \
  FLOW_REFERENCES=$(4) $(call run_stage,flow/endpoint_slacks.tcl,$(3:.tsv=.log))
endef

r12-correlation:
	$(call endpoint_slacks,$(R12_BUILD),func,$(R12_RECORDS)/slacks/func.tsv,1)
	$(call endpoint_slacks,$(R12_BUILD),shift,$(R12_RECORDS)/slacks/shift.tsv,1)
	python3 scripts/correlation.py --signoff build/signoff/$(R12)/timing --router func $(R12_RECORDS)/slacks/func.tsv \
	  --router shift $(R12_RECORDS)/slacks/shift.tsv --out $(R12_RECORDS)/correlation

r12-power-groups:
	python3 scripts/power_groups.py --instances build/signoff/$(ECO1)/power/instances.tsv \
	  --report build/signoff/$(ECO1)/report.json --title "Release 1.1"
	python3 scripts/power_groups.py --instances build/signoff/$(R12)/power/instances.tsv \
	  --report build/signoff/$(R12)/report.json --title "Release 1.2"

# The spare cells by name, master and place, committed as doc/spares.tsv.
r12-spares-list: r12-final
	python3 scripts/spares_list.py --def $(R12_BUILD)/final.def --out doc/spares.tsv --inset $(CORE_MARGIN_UM)

# The hand-off notes' scan chain table, from the chains that make checks traced in release 1.2's final netlist.
r12-chain-table:
	python3 scripts/chain_table.py --table build/checks_$(R12)/final/chains.tsv --title "FLEXEN-NIE scan chains" \
	  --source "release 1.2's final netlist" --out doc/scan_chains.rst

# CONTINUOUS INTEGRATION
# Release 1.2's flow through global placement, spares and the scan stitch, and its early sign-off.
r12-early: $(ECO1_BUILD)/synth/synth.v $(RELEASE_BUILD)/1_floorplan.odb
	$(R12_MAKE) $(R12_BUILD)/8_scan_stitch.odb
	signoff run signoff/$(R12).toml -j 4 --early $(R12_BUILD)/8_scan_stitch.def --out $(R12_BUILD)/early

# The layout picture of release 1.2.
r12-picture: r12-final
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(R12_BUILD)/final.def PICTURE_PNG=doc/images/r12.png
