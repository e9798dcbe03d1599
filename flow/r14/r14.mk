# RELEASE 1.4
# Release 1.3's function with ECO 3, from its synthesis, laid out anew by release 1.2's flow on the same outline and
# pins. Its stages run in a sub-make with BUILD set to their own folder and RELEASE_LAYOUT=r14, which takes the
# stages of flow/r12/r12.mk with one more on the routes, a hold repair in shift mode (flow/r14/shift_hold_eco.tcl),
# and release 1.2's own checks apply.
R14 := $(TOP)_r14
R14_BUILD := build/$(R14)
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) SIGNOFF_NAME=$(R14) VIEW_NAME=$(R14) RELEASE_LAYOUT=r14 \
  ECO_LAYOUT=0 R12_CHECKS=1 CHECKS=build/checks_$(R14) LAYOUT_NETLIST=$(ECO3_BUILD)/synth/synth.v

.PHONY: r14-place r14-cts r14-global-route r14-route r14-final r14-gds r14-views r14-views-commit signoff-r14 \
  r14-early r14-picture r14-lef-check r14-spares-list r14-chain-table

R14_INPUTS = $(ECO3_BUILD)/synth/synth.v $(RELEASE_BUILD)/1_floorplan.odb

# No scan chain begins or ends on a register feeding the macros (flow/r12/scan_restitch.tcl).
ifeq ($(RELEASE_LAYOUT),r14)
export SCAN_ENDS_OFF_FEEDING := 1
SETTINGS += SCAN_ENDS_OFF_FEEDING=$(SCAN_ENDS_OFF_FEEDING)
endif

r14-place: $(R14_INPUTS)
	$(R14_MAKE) $(R14_BUILD)/9_detail_place.odb

r14-cts: $(R14_INPUTS)
	$(R14_MAKE) $(R14_BUILD)/11_shift_hold.odb

r14-global-route: $(R14_INPUTS)
	$(R14_MAKE) $(R14_BUILD)/12_global_route.odb

r14-route: $(R14_INPUTS)
	$(R14_MAKE) $(R14_BUILD)/13_detail_route.odb

r14-final: $(R14_INPUTS)
	$(R14_MAKE) $(R14_BUILD)/final.odb

r14-gds: r14-final
	$(R14_MAKE) gds

r14-views: r14-final
	$(R14_MAKE) views

r14-views-commit: r14-final
	$(R14_MAKE) views-commit

# The LEF must equal release 1.3's, so that release 1.4 takes its place in the chip unchanged.
r14-lef-check: r14-views
	cmp views/$(ECO2).lef $(R14_BUILD)/views/$(TOP).lef
	@echo "r14-lef-check: the LEF equals release 1.3's"

# The frozen check compares with release 1.0's floorplan, whose pins every release keeps.
signoff-r14: r14-final $(ECO3_SRC)/applied
	$(R14_MAKE) signoff-layout
	$(MAKE) --no-print-directory r14-lef-check

# CONTINUOUS INTEGRATION
# Release 1.4's flow through global placement, spares and the scan stitch, and its early sign-off.
r14-early: $(R14_INPUTS)
	$(R14_MAKE) $(R14_BUILD)/8_scan_stitch.odb
	signoff run signoff/$(R14).toml -j 4 --early $(R14_BUILD)/8_scan_stitch.def --out $(R14_BUILD)/early

# RECORDS
r14-picture: r14-final
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(R14_BUILD)/final.def PICTURE_PNG=doc/images/r14.png

# doc/spares.tsv stays release 1.2's list with ECO 2's use, so release 1.4's goes into its build folder.
r14-spares-list: r14-final
	python3 scripts/spares_list.py --def $(R14_BUILD)/final.def --out $(R14_BUILD)/spares.tsv --inset $(CORE_MARGIN_UM)

r14-chain-table:
	python3 scripts/chain_table.py --table build/checks_$(R14)/final/chains.tsv --title "FLEXEN-NIE scan chains" \
	  --source "release 1.4's final netlist" --out doc/scan_chains.rst
