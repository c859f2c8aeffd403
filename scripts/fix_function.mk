# Fix revision: patched RTL and testbench, their synthesis and sign-off

# The fix's build folder, as scripts/fix_layout.mk also defines it
FIX_BUILD ?= build/fix
FIX_SOURCES := $(FIX_BUILD)/src
FIX_DESIGN := eco/fix_design.json
FIX_PATCHES := eco/fix_rtl.patch eco/fix_tb.patch
FIX_STAMP := $(FIX_SOURCES)/patched
FIX_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN)"))["files"]))')

.PHONY: fix-sources fix-synth ci-fix fix-bench-fault

# Fresh copies of rtl/ and tb/ with both patches. A patch must apply exactly,
# without fuzz, or the copy is left incomplete and the target fails.
fix-sources: $(FIX_STAMP)

$(FIX_STAMP): $(FIX_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(FIX_SOURCES)
	mkdir -p $(FIX_SOURCES)
	cp -r rtl tb $(FIX_SOURCES)/
	for patch_file in $(FIX_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FIX_SOURCES) -i $(CURDIR)/$$patch_file || \
			{ echo "fix-sources: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	echo "Written by make fix-sources from $(FIX_PATCHES)" > $@

# The base flow's synthesis rule, run on the patched copies
fix-synth: fix-sources
	$(MAKE) synth BUILD=$(FIX_BUILD)/synth RTL_FILES="$(FIX_RTL_FILES)"
	cat $(FIX_BUILD)/synth/reports/synth_cells.txt

ci-fix: fix-sources
	signoff run $(SIGNOFF_CONFIG) -D variant=fix --only design,bench,mutants,coverage -j 4 --out build/signoff-ci-fix

# The patched testbench must fail its formats run on the frozen RTL, where
# link-management frames still hit. Built as scripts/checks.mk builds the
# bench for its fault runs.
FIX_FAULT := $(FIX_BUILD)/fault
FIX_FAULT_ERROR := ^ERROR formats .*miss 0, expected frame [0-9]*: [03] f[0-9a-f]* [0-9] 1$$
FIX_BASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FIX_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN)"))["bench"]["files"]))')

fix-bench-fault: fix-sources
	rm -rf $(FIX_FAULT)
	mkdir -p $(FIX_FAULT)
	$(call bench_fault,fix-bench-fault,$(FIX_FAULT),$(FIX_BASE_RTL),$(FIX_BENCH_FILES),formats,$(FIX_FAULT_ERROR))
	@echo "fix-bench-fault: the patched formats run failed on the frozen RTL, as it must"
