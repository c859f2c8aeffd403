# The 125 MHz speed grade, sorong_pcl_125: the base flow's scripts on the fix
# revision's patched sources, with the grade's period, constraints and
# settings, in a build folder of its own with a database per stage.

G125_BUILD ?= build/g125
G125_DESIGN := eco/g125_design.json
# The grade's sources: the fix revision's patched copies, with the grade's own
# RTL patches, in the folder that eco/g125_design.json names. g125_rtl.patch,
# for timing: the header error events registered ahead of their count and port
# select, the same function cycle for cycle
G125_SOURCES := build/g125/src
G125_STAMP := $(G125_SOURCES)/patched
G125_PATCHES := eco/g125_rtl.patch
# The fix's build folder, as scripts/fix_function.mk also defines it
FIX_BUILD ?= build/fix
G125_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G125_DESIGN)"))["files"]))')
G125_FLOW = BUILD=$(G125_BUILD) RTL_FILES="$(G125_RTL_FILES)" FLOW_SDC=constraints/g125_func.sdc \
	CLOCK_PERIOD_PS=8000 SYNTH_ABC_SCRIPT=abc_speed.script FLOW_SETTINGS=flow/g125_settings.tcl \
	VIEW_SDC_PREFIX=g125_

.PHONY: g125-sources
g125-sources: $(G125_STAMP)

$(G125_STAMP): $(G125_PATCHES) $(FIX_BUILD)/src/patched
	rm -rf $(G125_SOURCES)
	mkdir -p $(G125_SOURCES)
	cp -r $(FIX_BUILD)/src/rtl $(FIX_BUILD)/src/tb $(G125_SOURCES)/
	for patch_file in $(G125_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(G125_SOURCES) -i $(CURDIR)/$$patch_file || \
			{ echo "g125-sources: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	echo "Written by make g125-sources from the fix's sources and $(G125_PATCHES)" > $@

# Any stage or report of the base flow, run for the grade: make g125-place,
# make g125-final, make g125-views, make g125-utilization
g125-%: g125-sources
	$(MAKE) $* $(G125_FLOW)

# The grade's final database against the base's, as a drop-in for the same
# slot. The databases are not prerequisites, because their rules would rerun
# the flows; the script fails on a missing one.
G125_CHECKS ?= build/checks/g125
DROPIN_BASE ?= build/flow/9_final.odb
DROPIN_GRADE ?= $(G125_BUILD)/9_final.odb
DROPIN_FAULT_PIN ?= core_clk
DROPIN_FAULT_SRAM ?= u_lane0.u_bank0.u_sram

.PHONY: dropin dropin-fault

dropin: scripts/check_dropin.tcl scripts/frozen_procs.tcl
	@mkdir -p $(G125_CHECKS)/logs
	rm -f $(G125_CHECKS)/dropin.txt
	BASE_DATABASE=$(DROPIN_BASE) GRADE_DATABASE=$(DROPIN_GRADE) REPORT=$(G125_CHECKS)/dropin.txt \
		$(OPENROAD) -log $(G125_CHECKS)/logs/dropin.log scripts/check_dropin.tcl > /dev/null; \
		status=$$?; cat $(G125_CHECKS)/dropin.txt || status=1; exit $$status
	grep -q '^dropin: passed' $(G125_CHECKS)/dropin.txt

# The check must fail on a copy of the grade with one pin moved by ten sites,
# and on one with one SRAM moved by one site
dropin-fault: scripts/check_dropin.tcl scripts/frozen_procs.tcl
	@mkdir -p $(G125_CHECKS)/logs
	rm -f $(G125_CHECKS)/dropin_fault_*.odb $(G125_CHECKS)/dropin_fault_*.txt
	GRADE_DATABASE=$(DROPIN_GRADE) FAULT_PIN=$(DROPIN_FAULT_PIN) FAULT_DATABASE=$(G125_CHECKS)/dropin_fault_pin.odb \
		$(OPENROAD) -log $(G125_CHECKS)/logs/dropin_fault_pin_copy.log scripts/check_dropin.tcl > /dev/null
	GRADE_DATABASE=$(DROPIN_GRADE) FAULT_SRAM=$(DROPIN_FAULT_SRAM) FAULT_DATABASE=$(G125_CHECKS)/dropin_fault_sram.odb \
		$(OPENROAD) -log $(G125_CHECKS)/logs/dropin_fault_sram_copy.log scripts/check_dropin.tcl > /dev/null
	for fault in pin sram; do \
		! BASE_DATABASE=$(DROPIN_BASE) GRADE_DATABASE=$(G125_CHECKS)/dropin_fault_$$fault.odb \
			REPORT=$(G125_CHECKS)/dropin_fault_$$fault.txt \
			$(OPENROAD) -log $(G125_CHECKS)/logs/dropin_fault_$$fault.log scripts/check_dropin.tcl > /dev/null || exit 1; \
		grep '^FAIL' $(G125_CHECKS)/dropin_fault_$$fault.txt; \
	done
	grep -qF 'FAIL: pin $(DROPIN_FAULT_PIN) moved' $(G125_CHECKS)/dropin_fault_pin.txt
	grep -qF 'FAIL: SRAM $(DROPIN_FAULT_SRAM) moved' $(G125_CHECKS)/dropin_fault_sram.txt
	grep -q '^dropin: FAIL' $(G125_CHECKS)/dropin_fault_pin.txt
	grep -q '^dropin: FAIL' $(G125_CHECKS)/dropin_fault_sram.txt
	rm $(G125_CHECKS)/dropin_fault_pin.odb $(G125_CHECKS)/dropin_fault_sram.odb
	@echo "dropin-fault: the check failed on the moved pin and on the moved SRAM, as it must"

# The grade's own checks, as the base's with the grade's build, netlists and
# constraints, in a checks folder of its own. The drop-in check needs the
# base's final database and runs after both flows (make signoff).
G125_POWER_TABLE := build/signoff/sorong_pcl_125/power/instances.tsv
G125_CLOCK_POWER_LIMIT := 17.4

.PHONY: g125-own-checks signoff-g125

g125-own-checks: g125-sources
	$(MAKE) -k own-checks area-breakdown $(G125_FLOW) CHECKS=$(G125_CHECKS) CLOCK_SDC_PREFIX=g125_

# The grade's flow to its views, its own checks and its whole sign-off; the
# clock network power is judged on the sign-off's per-instance table
signoff-g125: g125-sources
	$(MAKE) gds views $(G125_FLOW)
	status=0; $(MAKE) g125-own-checks || status=1; \
	$(MAKE) g125-bench-115 || status=1; \
	signoff run signoff/sorong_pcl_125.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k clock-power clock-power-fault CLOCK_BUILD=$(G125_BUILD) CLOCK_POWER_TABLE=$(G125_POWER_TABLE) \
		CLOCK_POWER_LIMIT=$(G125_CLOCK_POWER_LIMIT) || status=1; \
	exit $$status

# CI for the grade: its lock, design and bench (every run at 8.0 ns), and its
# constraints judged early on its synthesized netlist. Mutants, coverage, the
# flow and the whole sign-off are left to make signoff.
.PHONY: ci-g125 g125-early

ci-g125: g125-sources
	signoff run signoff/sorong_pcl_125.toml --only lock,design,bench -j 4 --out build/signoff-ci-g125

g125-early: g125-sources
	$(MAKE) synth $(G125_FLOW)
	signoff run signoff/sorong_pcl_125.toml --early $(G125_BUILD)/1_synth.v --out $(G125_BUILD)/signoff-early

# The routed grade's picture (runs/grade-125.png)
.PHONY: g125-image
g125-image: g125-sources
	$(MAKE) routed-image $(G125_FLOW) ROUTED_IMAGE=runs/grade-125.png

# The grade's RTL under the patched bench at the fix's clock as well (8.695
# ns): its design and bench checks, mutants and coverage, so that both benches
# are seen to pass unchanged on the grade's RTL
.PHONY: g125-bench-115
g125-bench-115: g125-sources
	signoff run $(SIGNOFF_CONFIG) -D variant=g125_115 --only design,bench,mutants,coverage -j 4 --out build/signoff-g125-115
