# ECO 3
# Release 1.3's function with three repairs: a flush that no command of another drive can hold up, handshake
# outputs closed from the first edge of a core reset, and the core reset state as a handshake with the APB bridge.
# The RTL and bench are release 1.0's with the patches of ECO 1, ECO 2 and ECO 3 applied, in a copy under the
# ECO's build folder, and the result is laid out anew as release 1.4 (flow/r14/r14.mk).
ECO3 := $(TOP)_eco3
ECO3_BUILD := build/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_rtl.patch $(wildcard eco/eco3_bench.patch)
ECO3_STAMPS := $(ECO3_BUILD)/stamps

.PHONY: eco3-src eco3-synth

$(ECO3_STAMPS)/src: rtl/files.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO3_PATCHES) FORCE
	$(content_stamp)

$(ECO3_SRC)/applied: $(ECO3_STAMPS)/src
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for file in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO3_SRC) < $$file || exit 1; done
	touch $@

eco3-src: $(ECO3_SRC)/applied

# SYNTHESIS
# The patched copy goes through release 1.0's synthesis script and settings unchanged.
ECO3_RTL_FILES = $(patsubst %,$(ECO3_SRC)/%,$(RTL_FILES))

# Its stamp hashes the patched RTL alone, so that a change to the bench patch does not start a new layout.
$(ECO3_STAMPS)/synth: $(ECO3_SRC)/applied $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO3_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk; echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_BUILD)/synth/synth.v: $(ECO3_STAMPS)/synth
	@mkdir -p $(ECO3_BUILD)/synth
	RTL_FILES="$(ECO3_RTL_FILES)" $(call run_synthesis,$(ECO3_BUILD)/synth)

eco3-synth: $(ECO3_BUILD)/synth/synth.v

# FUNCTION CHECKS
# The sign-off's design, bench, coverage and mutant checks on the patched copy, which CI runs without a layout.
.PHONY: eco3-mutants

eco3-mutants: eco3-src
	signoff run signoff/$(TOP)_r14.toml --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_r14_mutants
