# ECO against its base: SRAM placement, supply grid and size

OPENROAD ?= openroad -no_init -exit
ECO_CHECKS ?= build/checks/eco
ECO_FROZEN_BASE ?= build/flow/9_final.odb
ECO_FROZEN_ECO ?= build/eco/9_final.odb
ECO_FAULT_SRAM ?= u_lane0.u_bank0.u_sram

.PHONY: eco-frozen eco-frozen-fault

# The databases are not prerequisites, because their rules would rerun the
# flow or the ECO. The script fails on a missing one.
eco-frozen: scripts/check_frozen.tcl
	@mkdir -p $(ECO_CHECKS)/logs
	rm -f $(ECO_CHECKS)/eco_frozen.txt
	BASE_DATABASE=$(ECO_FROZEN_BASE) ECO_DATABASE=$(ECO_FROZEN_ECO) REPORT=$(ECO_CHECKS)/eco_frozen.txt \
		$(OPENROAD) -log $(ECO_CHECKS)/logs/eco_frozen.log scripts/check_frozen.tcl > /dev/null; \
		status=$$?; cat $(ECO_CHECKS)/eco_frozen.txt || status=1; exit $$status
	grep -q '^eco-frozen: passed' $(ECO_CHECKS)/eco_frozen.txt

# The check must fail on a copy of the ECO with one SRAM moved by one site
eco-frozen-fault: scripts/check_frozen.tcl
	@mkdir -p $(ECO_CHECKS)/logs
	rm -f $(ECO_CHECKS)/eco_fault.odb $(ECO_CHECKS)/eco_frozen_fault.txt
	ECO_DATABASE=$(ECO_FROZEN_ECO) FAULT_SRAM=$(ECO_FAULT_SRAM) FAULT_DATABASE=$(ECO_CHECKS)/eco_fault.odb \
		$(OPENROAD) -log $(ECO_CHECKS)/logs/eco_fault_copy.log scripts/check_frozen.tcl > /dev/null
	! BASE_DATABASE=$(ECO_FROZEN_BASE) ECO_DATABASE=$(ECO_CHECKS)/eco_fault.odb \
		REPORT=$(ECO_CHECKS)/eco_frozen_fault.txt \
		$(OPENROAD) -log $(ECO_CHECKS)/logs/eco_frozen_fault.log scripts/check_frozen.tcl > /dev/null
	cat $(ECO_CHECKS)/eco_frozen_fault.txt
	grep -qF 'FAIL: SRAM $(ECO_FAULT_SRAM) moved' $(ECO_CHECKS)/eco_frozen_fault.txt
	grep -q '^eco-frozen: FAIL' $(ECO_CHECKS)/eco_frozen_fault.txt
	rm $(ECO_CHECKS)/eco_fault.odb
	@echo "eco-frozen-fault: the check failed on the moved SRAM, as it must"

# Spare cells of the ECO against the base's. The check must fail on the fix,
# which rewires some of them.
SPARES_START ?= build/flow/9_final.odb
SPARES_LATER ?= build/eco/9_final.odb

.PHONY: spares-frozen spares-frozen-fault

spares-frozen: scripts/spares_frozen.tcl
	@mkdir -p $(ECO_CHECKS)/logs
	rm -f $(ECO_CHECKS)/spares_frozen.txt
	START_DATABASE=$(SPARES_START) LATER_DATABASE=$(SPARES_LATER) REPORT=$(ECO_CHECKS)/spares_frozen.txt \
		$(OPENROAD) -log $(ECO_CHECKS)/logs/spares_frozen.log scripts/spares_frozen.tcl > /dev/null; \
		status=$$?; head -2 $(ECO_CHECKS)/spares_frozen.txt; tail -1 $(ECO_CHECKS)/spares_frozen.txt || status=1; exit $$status

spares-frozen-fault: scripts/spares_frozen.tcl
	@mkdir -p $(ECO_CHECKS)/logs
	rm -f $(ECO_CHECKS)/spares_frozen_fault.txt
	! START_DATABASE=$(SPARES_LATER) LATER_DATABASE=build/fix/9_final.odb REPORT=$(ECO_CHECKS)/spares_frozen_fault.txt \
		$(OPENROAD) -log $(ECO_CHECKS)/logs/spares_frozen_fault.log scripts/spares_frozen.tcl > /dev/null
	head -2 $(ECO_CHECKS)/spares_frozen_fault.txt
	grep -q '^FAIL: spare spare_.* changed' $(ECO_CHECKS)/spares_frozen_fault.txt
	grep -q '^spares-frozen: FAIL' $(ECO_CHECKS)/spares_frozen_fault.txt
	@echo "spares-frozen-fault: the check failed on the fix's rewired spares, as it must"
