# Sorong-PCL implementation flow

TOP := sorong_pcl
BUILD ?= build/flow
SIGNOFF_CONFIG := signoff/sorong_pcl.toml
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
macro_lib = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_$(2).lib $(SRAM_DIR)/lib/$(1)_$(2).lib))

export TOP BUILD RTL_FILES
export TMPDIR := /tmp
PYTHON_EXE ?= python3
export FLOW_SDC ?= constraints/func.sdc
export CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(call macro_lib,$(m),slow_1p08V_125C))
export CLOCK_PERIOD_PS := 8695

OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/common.tcl constraints/func.sdc

.PHONY: all synth floorplan scan pdn global place cts groute droute clock-balance post size final gds views signoff own-checks eco-size clock-report eco signoff-eco \
	clock-report-fault clock-cells clock-cells-fault clock-power clock-power-fault \
	signoff-base eco-views eco-own-checks eco-hold-report slow-edge-trace utilization utilization-fault area-breakdown \
	ci ci-flow ci-signoff early check-floorplan check-floorplan-fault placed-image routed-image spares-image clean-flow sram-lead

all: gds views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global: $(BUILD)/5_global.odb
place: $(BUILD)/6_placed.odb
cts: $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
droute: $(BUILD)/9_droute.odb
clock-balance: $(BUILD)/9_clock.odb
post: $(BUILD)/9_post.odb
size: $(BUILD)/9_size.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
CORNER_NAMES := slow typ fast
MODE_NAMES := func shift
views: $(foreach c,$(CORNER_NAMES),$(BUILD)/views/sorong_pcl_$(c).lib) $(foreach m,$(MODE_NAMES),$(BUILD)/views/sorong_pcl_$(m).sdc)

$(BUILD)/1_synth.v: flow/synth.tcl design.json $(RTL_FILES)
	@mkdir -p $(BUILD)/logs
	yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null

$(BUILD)/2_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/3_scan.odb: flow/scan.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scan.tcl > /dev/null

$(BUILD)/4_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/3_scan.odb
	$(OPENROAD) -log $(BUILD)/logs/4_pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/5_global.odb: flow/global_place.tcl flow/spares.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(BUILD)/4_pdn.odb
	$(OPENROAD) -log $(BUILD)/logs/5_global.log flow/global_place.tcl > /dev/null

$(BUILD)/6_placed.odb: flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/5_global.odb
	$(OPENROAD) -log $(BUILD)/logs/6_placed.log flow/detail_place.tcl > /dev/null

$(BUILD)/7_cts.odb: flow/cts.tcl flow/clock_build.tcl flow/repair.tcl $(FLOW_COMMON) $(BUILD)/6_placed.odb
	$(OPENROAD) -log $(BUILD)/logs/7_cts.log flow/cts.tcl > /dev/null

$(BUILD)/8_groute.odb: flow/global_route.tcl flow/repair.tcl $(FLOW_COMMON) $(BUILD)/7_cts.odb
	$(OPENROAD) -log $(BUILD)/logs/8_groute.log flow/global_route.tcl > /dev/null

$(BUILD)/9_droute.odb: flow/detail_route.tcl $(FLOW_COMMON) $(BUILD)/8_groute.odb
	$(OPENROAD) -log $(BUILD)/logs/9_droute.log flow/detail_route.tcl > /dev/null

$(BUILD)/9_droute_slow.spef: flow/extract.tcl $(FLOW_COMMON) $(BUILD)/9_droute.odb
	STAGE=9_droute $(OPENROAD) -log $(BUILD)/logs/9_droute_extract.log flow/extract.tcl > /dev/null

$(BUILD)/9_clock.odb: flow/clock_trim.tcl flow/clock_build.tcl flow/incremental.tcl flow/repair.tcl $(FLOW_COMMON) $(BUILD)/9_droute_slow.spef
	$(OPENROAD) -log $(BUILD)/logs/9_clock.log flow/clock_trim.tcl > /dev/null

$(BUILD)/9_clock_slow.spef: flow/extract.tcl $(FLOW_COMMON) $(BUILD)/9_clock.odb
	STAGE=9_clock $(OPENROAD) -log $(BUILD)/logs/9_clock_extract.log flow/extract.tcl > /dev/null

$(BUILD)/9_post.odb: flow/post_route.tcl flow/incremental.tcl flow/repair.tcl $(FLOW_COMMON) $(BUILD)/9_clock_slow.spef
	$(OPENROAD) -log $(BUILD)/logs/9_post.log flow/post_route.tcl > /dev/null

$(BUILD)/9_post_slow.spef: flow/extract.tcl $(FLOW_COMMON) $(BUILD)/9_post.odb
	STAGE=9_post $(OPENROAD) -log $(BUILD)/logs/9_post_extract.log flow/extract.tcl > /dev/null

$(BUILD)/9_size.odb: flow/post_size.tcl flow/incremental.tcl flow/repair.tcl $(FLOW_COMMON) $(BUILD)/9_post_slow.spef
	$(OPENROAD) -log $(BUILD)/logs/9_size.log flow/post_size.tcl > /dev/null

$(BUILD)/9_final.odb: flow/final.tcl $(FLOW_COMMON) $(BUILD)/9_size.odb
	$(OPENROAD) -log $(BUILD)/logs/9_final.log flow/final.tcl > /dev/null

# GDS: the kit's cell and SRAM layouts merged under the routed DEF, with the
# flow's own stream script and a technology file that names every LEF by path
SRAM_GDS := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(m).gds $(SRAM_DIR)/gds/$(m).gds)))
SRAM_LEF := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef $(SRAM_DIR)/lef/$(m).lef)))
# The SRAM views name bit-cell kit cells that the kit leaves empty
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define stream
	mkdir -p $(dir $(1))kit
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $(dir $(1))kit/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
		--reference-dir $(dir $(1)) --map-files $(PLATFORM_DIR)/sg13g2.map > $(2).log
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(1) \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
		-rd seal_file="" -rd out_file=$(basename $@)_part.gds -rd tech_file=$(dir $(1))kit/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(2).log 2>&1
	mv $(basename $@)_part.gds $@
endef

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb
	$(call stream,$(BUILD)/9_final.def,$(BUILD)/logs/9_gds)

# Timing views, one session a corner, and the written constraints of each mode
$(BUILD)/views/sorong_pcl_%.lib: flow/views.tcl $(FLOW_COMMON) $(BUILD)/9_final.odb $(BUILD)/9_final.gds
	FLOW_CORNERS=$* $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null

VIEW_SDC_PREFIX ?=
$(BUILD)/views/sorong_pcl_%.sdc: flow/view_sdc.tcl constraints/$(VIEW_SDC_PREFIX)%.sdc $(BUILD)/9_final.odb
	MODE=$* VIEW_SDC=constraints/$(VIEW_SDC_PREFIX)$*.sdc FLOW_CORNERS=slow $(OPENROAD) -log $(BUILD)/logs/views_$*_sdc.log flow/view_sdc.tcl > /dev/null

# The final netlist and SPEFs are written by the final stage
$(BUILD)/9_final.v $(BUILD)/9_final.def $(BUILD)/9_final_slow.spef $(BUILD)/9_final_fast.spef: $(BUILD)/9_final.odb

# Utilization of the routed block, cells and SRAMs over the core
UTILIZATION_RANGE ?= 49 51
utilization: scripts/utilization.tcl $(BUILD)/9_final.odb
	UTILIZATION_RANGE="$(UTILIZATION_RANGE)" $(OPENROAD) -log $(BUILD)/logs/utilization.log scripts/utilization.tcl > /dev/null
	grep '^utilization' $(BUILD)/reports/utilization.txt

# The check must fail against a range that the block does not meet
utilization-fault: scripts/utilization.tcl $(BUILD)/9_final.odb
	! UTILIZATION_RANGE="30 40" $(OPENROAD) -log $(BUILD)/logs/utilization_fault.log scripts/utilization.tcl > /dev/null
	grep -q '^utilization: FAIL' $(BUILD)/reports/utilization.txt
	@echo "utilization-fault: the check failed on the 30 to 40% range, as it must"

# Standard-cell area of the routed base by cause, read from its stage
# databases. A report: it judges no figure, and fails only when a stage's
# database or list is missing or the rows do not add up.
AREA_STAGES := 2_floorplan 3_scan 4_pdn 5_global 6_placed 7_cts 8_groute 9_droute 9_clock 9_post 9_size 9_final
area-breakdown: scripts/area_dump.tcl scripts/area_breakdown.py
	@test -f $(BUILD)/9_final.odb || { echo "area-breakdown: FAIL, no database $(BUILD)/9_final.odb"; exit 1; }
	mkdir -p $(BUILD)/area
	for stage in $(AREA_STAGES); do \
		rm -f $(BUILD)/area/$$stage.tsv; \
		AREA_DB=$(BUILD)/$$stage.odb AREA_OUT=$(BUILD)/area/$$stage.tsv \
			$(OPENROAD) -log $(BUILD)/logs/area_$$stage.log scripts/area_dump.tcl > /dev/null || exit 1; \
	done
	python3 scripts/area_breakdown.py $(BUILD) $(BUILD)/reports/area_breakdown.tsv
	cat $(BUILD)/reports/area_breakdown.tsv

# SRAM clock lead and the SRAM read and input paths at slow, on the final
# parasitics. A report: it judges no figure.
sram-lead: flow/sram_lead_report.tcl scripts/sram_lead.py $(BUILD)/9_final.odb
	rm -f $(BUILD)/reports/sram_paths_9_final.txt $(BUILD)/reports/sram_lead.tsv
	STAGE=9_final FLOW_CORNERS=slow $(OPENROAD) -log $(BUILD)/logs/sram_lead.log flow/sram_lead_report.tcl > /dev/null
	python3 scripts/sram_lead.py $(BUILD)/reports/sram_paths_9_final.txt $(BUILD)/reports/sram_lead.tsv

# ECO size on the final parasitics
eco-size: flow/eco_size.tcl $(BUILD)/9_final.odb
	$(OPENROAD) -log $(BUILD)/logs/eco_size.log flow/eco_size.tcl > /dev/null
	cat $(BUILD)/reports/eco_size.txt

# Clock arrival, register skew and insertion delay per clock, mode and corner,
# on the final parasitics
CLOCK_BUILD ?= $(BUILD)
CLOCK_REPORTS ?= $(CLOCK_BUILD)/reports
CLOCK_LOGS ?= $(CLOCK_BUILD)/logs
CLOCK_SDC_PREFIX ?=
CLOCK_SKEW_LIMIT ?= 0.30
CLOCK_INSERTION_LIMIT ?= 2.5
clock-report: flow/clock_report.tcl
	@test -f $(CLOCK_BUILD)/9_final.odb || { echo "clock-report: FAIL, no database $(CLOCK_BUILD)/9_final.odb"; exit 1; }
	@mkdir -p $(CLOCK_LOGS)
	status=0; for mode in func shift; do for corner in slow fast; do \
		rm -f $(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt; \
		BUILD=$(CLOCK_BUILD) MODE=$$mode FLOW_CORNERS=$$corner CLOCK_SDC=constraints/$(CLOCK_SDC_PREFIX)$$mode.sdc \
			CLOCK_REPORTS=$(CLOCK_REPORTS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
			$(OPENROAD) -log $(CLOCK_LOGS)/clocks_$${mode}_$$corner.log flow/clock_report.tcl > /dev/null || status=1; \
		grep -h "^register\|^clock-report" $(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt || status=1; \
	done; done; exit $$status

# The report must fail on limits that no tree meets, on skew at fast and on
# insertion delay at slow
CLOCK_REPORT_FAULT = BUILD=$(CLOCK_BUILD) MODE=func CLOCK_SDC=constraints/$(CLOCK_SDC_PREFIX)func.sdc \
	CLOCK_REPORTS=$(CLOCK_REPORTS)/fault CLOCK_SKEW_LIMIT=0.01 CLOCK_INSERTION_LIMIT=0.5
clock-report-fault: flow/clock_report.tcl
	@mkdir -p $(CLOCK_LOGS)
	rm -f $(CLOCK_REPORTS)/fault/clocks_func_*.txt
	! $(CLOCK_REPORT_FAULT) FLOW_CORNERS=slow $(OPENROAD) -log $(CLOCK_LOGS)/clocks_fault_slow.log flow/clock_report.tcl > /dev/null
	! $(CLOCK_REPORT_FAULT) FLOW_CORNERS=fast $(OPENROAD) -log $(CLOCK_LOGS)/clocks_fault_fast.log flow/clock_report.tcl > /dev/null
	grep -h '^clock-report: FAIL' $(CLOCK_REPORTS)/fault/clocks_func_slow.txt $(CLOCK_REPORTS)/fault/clocks_func_fast.txt
	grep -q '^clock-report: FAIL, core_clk mean register insertion delay .* at slow' $(CLOCK_REPORTS)/fault/clocks_func_slow.txt
	grep -q '^clock-report: FAIL, core_clk register skew .* at fast' $(CLOCK_REPORTS)/fault/clocks_func_fast.txt
	@echo "clock-report-fault: the report failed on 0.01 ns of skew and 0.5 ns of insertion delay, as it must"

# Clock cells by master and clock net fanout, traced from the clock ports.
# The cell list is kept for the power report.
CLOCK_CELL_LIMIT ?= 1500
clock-cells: flow/clock_cells.tcl
	@test -f $(CLOCK_BUILD)/9_final.odb || { echo "clock-cells: FAIL, no database $(CLOCK_BUILD)/9_final.odb"; exit 1; }
	@mkdir -p $(CLOCK_LOGS)
	rm -f $(CLOCK_REPORTS)/clock_cells.txt $(CLOCK_REPORTS)/clock_cells.tsv
	CLOCK_DATABASE=$(CLOCK_BUILD)/9_final.odb CLOCK_REPORTS=$(CLOCK_REPORTS) CLOCK_CELL_LIMIT=$(CLOCK_CELL_LIMIT) \
		$(OPENROAD) -log $(CLOCK_LOGS)/clock_cells.log flow/clock_cells.tcl > /dev/null; \
		status=$$?; grep '^clock' $(CLOCK_REPORTS)/clock_cells.txt || status=1; exit $$status

# The check must fail on a copy of the database with a delay cell and a
# size-2 buffer ahead of nine registers and one data pin, and a 10 cell limit
clock-cells-fault: flow/clock_cells.tcl
	@mkdir -p $(CLOCK_LOGS) $(CLOCK_REPORTS)/fault
	rm -f $(CLOCK_REPORTS)/fault/9_final.odb $(CLOCK_REPORTS)/fault/clock_cells.txt
	CLOCK_DATABASE=$(CLOCK_BUILD)/9_final.odb CLOCK_FAULT_DATABASE=$(CLOCK_REPORTS)/fault/9_final.odb \
		$(OPENROAD) -log $(CLOCK_LOGS)/clock_cells_fault_copy.log flow/clock_cells.tcl > /dev/null
	! CLOCK_DATABASE=$(CLOCK_REPORTS)/fault/9_final.odb CLOCK_REPORTS=$(CLOCK_REPORTS)/fault CLOCK_CELL_LIMIT=10 \
		$(OPENROAD) -log $(CLOCK_LOGS)/clock_cells_fault.log flow/clock_cells.tcl > /dev/null
	rm $(CLOCK_REPORTS)/fault/9_final.odb
	grep '^clock-cells: FAIL' $(CLOCK_REPORTS)/fault/clock_cells.txt
	grep -q '^clock-cells: FAIL, .* over 10$$' $(CLOCK_REPORTS)/fault/clock_cells.txt
	grep -q '^cell fault_delay sg13g2_dlygate4sd3_1$$' $(CLOCK_REPORTS)/fault/clock_cells.txt
	grep -q '^cell fault_buffer sg13g2_buf_2$$' $(CLOCK_REPORTS)/fault/clock_cells.txt
	grep -q '^fanout 10 fault_buffer_net$$' $(CLOCK_REPORTS)/fault/clock_cells.txt
	grep -q '^load .*/D .* on fault_buffer_net$$' $(CLOCK_REPORTS)/fault/clock_cells.txt
	@echo "clock-cells-fault: the check failed on every rule, as it must"

# Clock network power from the per-instance table of a finished sign-off
# run, against the cell list of the same database
CLOCK_VARIANT ?= base
CLOCK_POWER_TABLE ?= build/signoff/$(TOP)-$(CLOCK_VARIANT)/power/instances.tsv
CLOCK_POWER_LIMIT ?= 16
clock-power: scripts/clock_power.py
	@test $(CLOCK_REPORTS)/clock_cells.tsv -nt $(CLOCK_BUILD)/9_final.odb || \
		{ echo "clock-power: FAIL, no clock cell list newer than $(CLOCK_BUILD)/9_final.odb"; exit 1; }
	python3 scripts/clock_power.py $(CLOCK_REPORTS)/clock_cells.tsv $(CLOCK_POWER_TABLE) \
		$(if $(CLOCK_POWER_LIMIT),--limit $(CLOCK_POWER_LIMIT)) > $(CLOCK_REPORTS)/clock_power.txt; \
		status=$$?; cat $(CLOCK_REPORTS)/clock_power.txt; exit $$status

# The report must fail on a copy of the table without the first clock cell,
# and on a 1 mW limit
clock-power-fault: scripts/clock_power.py
	@mkdir -p $(CLOCK_REPORTS)/fault
	awk -F'\t' 'NR == 2 { gsub(/\\/, "", $$1); print $$1 }' $(CLOCK_REPORTS)/clock_cells.tsv > $(CLOCK_REPORTS)/fault/power_cell
	test -s $(CLOCK_REPORTS)/fault/power_cell
	awk -F'\t' -v cell="$$(cat $(CLOCK_REPORTS)/fault/power_cell)" '$$1 != cell' $(CLOCK_POWER_TABLE) \
		> $(CLOCK_REPORTS)/fault/instances.tsv
	! python3 scripts/clock_power.py $(CLOCK_REPORTS)/clock_cells.tsv $(CLOCK_REPORTS)/fault/instances.tsv \
		> $(CLOCK_REPORTS)/fault/clock_power.txt
	! python3 scripts/clock_power.py $(CLOCK_REPORTS)/clock_cells.tsv $(CLOCK_POWER_TABLE) --limit 1 \
		>> $(CLOCK_REPORTS)/fault/clock_power.txt
	grep '^clock-power: FAIL' $(CLOCK_REPORTS)/fault/clock_power.txt
	grep -qF "1 clock cells not in the power table: $$(cat $(CLOCK_REPORTS)/fault/power_cell)" $(CLOCK_REPORTS)/fault/clock_power.txt
	grep -q '^clock-power: FAIL, clock network .* mW, over 1 mW' $(CLOCK_REPORTS)/fault/clock_power.txt
	rm $(CLOCK_REPORTS)/fault/instances.tsv
	@echo "clock-power-fault: the report failed on the missing clock cell and on the 1 mW limit, as it must"

# ECO on the routed base: the production stepping's margins, on the base's
# own extracted parasitics. Its database, netlist, DEF and SPEFs take the
# base's names in their own folder.
ECO_BUILD := build/eco
eco: $(ECO_BUILD)/9_final.gds

$(ECO_BUILD)/9_final.odb: flow/eco.tcl flow/eco_round.tcl flow/extract.tcl flow/incremental.tcl flow/repair.tcl $(FLOW_COMMON) \
		constraints/eco_func.sdc $(BUILD)/9_final.odb
	mkdir -p $(ECO_BUILD)/logs
	FLOW_SDC=constraints/eco_func.sdc ECO_BUILD=$(ECO_BUILD) \
		$(OPENROAD) -log $(ECO_BUILD)/logs/eco.log flow/eco.tcl > /dev/null

$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/9_final.odb
	$(call stream,$(ECO_BUILD)/9_final.def,$(ECO_BUILD)/logs/gds)

$(ECO_BUILD)/views/sorong_pcl_%.lib: flow/views.tcl $(FLOW_COMMON) $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.gds
	BUILD=$(ECO_BUILD) FLOW_SDC=constraints/eco_func.sdc FLOW_CORNERS=$* \
		$(OPENROAD) -log $(ECO_BUILD)/logs/views_$*.log flow/views.tcl > /dev/null

$(ECO_BUILD)/views/sorong_pcl_%.sdc: flow/view_sdc.tcl constraints/eco_%.sdc $(ECO_BUILD)/9_final.odb
	BUILD=$(ECO_BUILD) MODE=$* VIEW_SDC=constraints/eco_$*.sdc FLOW_CORNERS=slow \
		$(OPENROAD) -log $(ECO_BUILD)/logs/views_$*_sdc.log flow/view_sdc.tcl > /dev/null

eco-views: $(foreach c,$(CORNER_NAMES),$(ECO_BUILD)/views/sorong_pcl_$(c).lib) \
	$(foreach m,$(MODE_NAMES),$(ECO_BUILD)/views/sorong_pcl_$(m).sdc)

# Setup at the endpoints behind the ECO's hold buffers, before and after,
# with the round that added each. A report: it judges no figure.
eco-hold-report: flow/eco_hold_report.tcl scripts/area_dump.tcl
	mkdir -p $(ECO_BUILD)/area
	rm -f $(ECO_BUILD)/area/9_eco1.tsv
	AREA_DB=$(ECO_BUILD)/9_eco1.odb AREA_OUT=$(ECO_BUILD)/area/9_eco1.tsv \
		$(OPENROAD) -log $(ECO_BUILD)/logs/area_9_eco1.log scripts/area_dump.tcl > /dev/null
	ROLE=eco ECO_BUILD=$(ECO_BUILD) FLOW_SDC=constraints/eco_func.sdc FLOW_CORNERS=slow \
		$(OPENROAD) -log $(ECO_BUILD)/logs/eco_hold_report_eco.log flow/eco_hold_report.tcl > /dev/null
	ROLE=base ECO_BUILD=$(ECO_BUILD) FLOW_SDC=constraints/eco_func.sdc FLOW_CORNERS=slow \
		$(OPENROAD) -log $(ECO_BUILD)/logs/eco_hold_report_base.log flow/eco_hold_report.tcl > /dev/null
	tail -1 $(ECO_BUILD)/reports/eco_hold_setup.txt

# Drivers of the ECO's first-round slow edges, by what the base's stages did
# to their sizes. A report: it judges no figure.
slow-edge-trace: scripts/slow_edge_trace.py
	python3 scripts/slow_edge_trace.py $(ECO_BUILD)/reports/eco1_before_electrical.txt $(BUILD)/9_final.v \
		$(BUILD)/area | tee $(ECO_BUILD)/reports/slow_edge_trace.txt

# The ECO's own checks: its frozen SRAMs, grid and spares, and the scan shift on its netlist
eco-own-checks: eco
	status=0; $(MAKE) eco-frozen eco-frozen-fault spares-frozen eco-hold-report || status=1; \
	$(MAKE) scan-shift NETLIST=$(ECO_BUILD)/9_final.v CHECKS=build/checks/eco-scan || status=1; \
	$(MAKE) reset-sim-routed RESET_SIM_ROUTED_NETLIST=$(ECO_BUILD)/9_final.v CHECKS=build/checks/eco-reset || status=1; \
	$(MAKE) clock-report CLOCK_BUILD=$(ECO_BUILD) CLOCK_SDC_PREFIX=eco_ || status=1; \
	$(MAKE) -k clock-report-fault clock-cells clock-cells-fault CLOCK_BUILD=$(ECO_BUILD) CLOCK_SDC_PREFIX=eco_ || status=1; \
	exit $$status

signoff-eco: eco eco-views
	status=0; $(MAKE) eco-own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k clock-power clock-power-fault CLOCK_BUILD=$(ECO_BUILD) CLOCK_VARIANT=eco CLOCK_POWER_LIMIT= || status=1; \
	exit $$status

# The project's own checks, then the whole sign-off of each revision in both
# modes at every corner. The base is judged before the ECO starts from it.
include scripts/checks.mk
include scripts/eco_checks.mk
include scripts/integration.mk
include scripts/fix_function.mk
include scripts/fix_layout.mk
include scripts/grade.mk

own-checks: scan-shift scan-shift-fault sram-pin-reset sram-pin-reset-fault reset-sim reset-sim-fault \
	reset-sim-routed reset-sim-routed-fault utilization utilization-fault clock-report clock-report-fault \
	clock-cells clock-cells-fault

signoff-base: gds views
	status=0; $(MAKE) -k own-checks || status=1; \
	$(MAKE) area-breakdown || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=base $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k clock-power clock-power-fault || status=1; exit $$status

# The whole runs write their figures to runs/signoff.csv. Four sign-off runs
# go side by side in make signoff, so each starts at most four tools at once:
# with eight each, run release-1.6 ran out of memory in the ECO's (its DRC
# decks take about 2 GB apiece) and the kernel stopped that run.
SIGNOFF_FLAGS ?= --record -j 4

# Every revision is judged even when another fails, and the run fails when
# any does. The base's sign-off, the ECO and the 125 MHz grade go side by
# side, and the fix starts from the finished ECO. The grade's drop-in check
# reads the finished base and grade.
signoff:
	status=0; $(MAKE) -k -j 4 signoff-base signoff-eco signoff-fix signoff-g125 || status=1; \
	$(MAKE) -k dropin dropin-fault || status=1; \
	exit $$status

# CI: the flow through global placement and its checks
ci: ci-signoff scan-tie-fault ci-flow early check-floorplan check-floorplan-fault ci-fix fix-bench-fault ci-g125 g125-early
	@echo "ci: 10 passed, 0 failed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4

ci-flow: $(BUILD)/5_global.odb constraints/shift.sdc flow/ci_checks.tcl
	MODE=func STAGE=5_global $(OPENROAD) -log $(BUILD)/logs/ci_func.log flow/ci_checks.tcl > /dev/null
	MODE=shift STAGE=5_global $(OPENROAD) -log $(BUILD)/logs/ci_shift.log flow/ci_checks.tcl > /dev/null
	MODE=layout STAGE=4_pdn $(OPENROAD) -log $(BUILD)/logs/ci_layout.log flow/ci_checks.tcl > /dev/null
	@for mode in func shift; do \
		if awk '/^sdc read: begin/{on=1} /^sdc read: end/{on=0} on && /WARNING|ERROR/' $(BUILD)/logs/ci_$$mode.log | grep .; then \
			echo "ci-flow: constraints/$$mode.sdc does not read clean"; exit 1; \
		fi; \
	done
	@echo "ci-flow: passed"

early: $(BUILD)/5_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_global.odb --out $(BUILD)/signoff-early

CHECK_STAGE ?= 5_global
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	STAGE=$(CHECK_STAGE) $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null

# The floorplan check must fail on a pin moved off its place in the north order
check-floorplan-fault: $(BUILD)/5_global.odb scripts/check_floorplan.tcl
	! STAGE=5_global FLOORPLAN_FAULT=swap_pins $(OPENROAD) -log $(BUILD)/logs/check_floorplan_fault.log \
		scripts/check_floorplan.tcl > /dev/null
	grep -q "north pin order" $(BUILD)/logs/check_floorplan_fault.log
	@echo "check-floorplan-fault: the check failed on the swapped pins, as it must"

placed-image: $(BUILD)/6_placed.odb flow/image.tcl
	STAGE=6_placed IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/image.log flow/image.tcl > /dev/null

ROUTED_IMAGE ?= runs/routed.png
routed-image: $(BUILD)/9_final.odb flow/image.tcl
	STAGE=9_final IMAGE=$(ROUTED_IMAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/image_routed.log flow/image.tcl > /dev/null

# The spare clusters of the routed base, marked on its cell density
spares-image: $(BUILD)/9_final.odb flow/spares_image.tcl scripts/layout_png.py
	STAGE=9_final BOXES=$(BUILD)/reports/spare_boxes.tsv $(OPENROAD) -log $(BUILD)/logs/spares_image.log flow/spares_image.tcl > /dev/null
	python3 scripts/layout_png.py $(BUILD)/reports/spare_boxes.tsv runs/spares.png

clean-flow:
	rm -rf $(BUILD)
