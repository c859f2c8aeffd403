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

.PHONY: all synth floorplan scan pdn global place cts groute droute final gds views signoff own-checks eco-size clock-report eco signoff-eco \
	ci ci-flow ci-signoff early check-floorplan check-floorplan-fault placed-image routed-image clean-flow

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
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
views: $(BUILD)/views/sorong_pcl_slow.lib $(BUILD)/views/sorong_pcl_typ.lib $(BUILD)/views/sorong_pcl_fast.lib

$(BUILD)/1_synth.v: flow/synth.tcl design.json $(RTL_FILES)
	@mkdir -p $(BUILD)/logs
	yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null

$(BUILD)/2_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/3_scan.odb: flow/scan.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scan.tcl > /dev/null

$(BUILD)/4_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/3_scan.odb
	$(OPENROAD) -log $(BUILD)/logs/4_pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/5_global.odb: flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(BUILD)/4_pdn.odb
	$(OPENROAD) -log $(BUILD)/logs/5_global.log flow/global_place.tcl > /dev/null

$(BUILD)/6_placed.odb: flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/5_global.odb
	$(OPENROAD) -log $(BUILD)/logs/6_placed.log flow/detail_place.tcl > /dev/null

$(BUILD)/7_cts.odb: flow/cts.tcl $(FLOW_COMMON) $(BUILD)/6_placed.odb
	$(OPENROAD) -log $(BUILD)/logs/7_cts.log flow/cts.tcl > /dev/null

$(BUILD)/8_groute.odb: flow/global_route.tcl $(FLOW_COMMON) $(BUILD)/7_cts.odb
	$(OPENROAD) -log $(BUILD)/logs/8_groute.log flow/global_route.tcl > /dev/null

$(BUILD)/9_droute.odb: flow/detail_route.tcl $(FLOW_COMMON) $(BUILD)/8_groute.odb
	$(OPENROAD) -log $(BUILD)/logs/9_droute.log flow/detail_route.tcl > /dev/null

$(BUILD)/9_final.odb: flow/final.tcl $(FLOW_COMMON) $(BUILD)/9_droute.odb
	$(OPENROAD) -log $(BUILD)/logs/9_final.log flow/final.tcl > /dev/null

# GDS: the kit's cell and SRAM layouts merged under the routed DEF, with the
# flow's own stream script and a technology file that names every LEF by path
SRAM_GDS := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(m).gds $(SRAM_DIR)/gds/$(m).gds)))
SRAM_LEF := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef $(SRAM_DIR)/lef/$(m).lef)))
# The SRAM views name bit-cell kit cells that the kit leaves empty
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define stream
	mkdir -p $(BUILD)/kit
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/kit/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
		--reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map > $(2).log
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(1) \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
		-rd seal_file="" -rd out_file=$(basename $@)_part.gds -rd tech_file=$(BUILD)/kit/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(2).log 2>&1
	mv $(basename $@)_part.gds $@
endef

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb
	$(call stream,$(BUILD)/9_final.def,$(BUILD)/logs/9_gds)

# Timing views, one session a corner
$(BUILD)/views/sorong_pcl_%.lib: flow/views.tcl $(FLOW_COMMON) $(BUILD)/9_final.odb $(BUILD)/9_final.gds
	FLOW_CORNERS=$* $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null

# The final netlist is written by the final stage
$(BUILD)/9_final.v $(BUILD)/9_final.def $(BUILD)/9_final.spef: $(BUILD)/9_final.odb

# ECO size on the parasitics of the last whole sign-off run
SIGNOFF_PARASITICS ?= build/signoff/sorong_pcl-base/parasitics
eco-size: flow/eco_size.tcl $(BUILD)/9_final.odb
	SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(OPENROAD) -log $(BUILD)/logs/eco_size.log flow/eco_size.tcl > /dev/null
	cat $(BUILD)/reports/eco_size.txt

# Clock insertion and skew per clock and mode, on the same parasitics
clock-report: flow/clock_report.tcl $(BUILD)/9_final.odb
	for mode in func shift; do \
		MODE=$$mode SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(OPENROAD) -log $(BUILD)/logs/clocks_$$mode.log \
			flow/clock_report.tcl > /dev/null || exit 1; \
		if grep -q unread $(BUILD)/reports/clocks_$$mode.txt; then echo "clock-report: an SRAM clock latency was not read"; exit 1; fi; \
	done
	grep -h "skew\|mean register\|^sram" $(BUILD)/reports/clocks_func.txt $(BUILD)/reports/clocks_shift.txt

# ECO on the routed base, from the parasitics of the base's last sign-off run
ECO_BUILD := build/eco
eco: $(ECO_BUILD)/9_eco.gds

$(ECO_BUILD)/9_eco.odb: flow/eco.tcl $(FLOW_COMMON) constraints/eco_func.sdc $(BUILD)/9_final.odb
	@test -f $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef || \
		{ echo "eco: no sign-off parasitics in $(SIGNOFF_PARASITICS); run make signoff first"; exit 1; }
	mkdir -p $(ECO_BUILD)/logs
	FLOW_SDC=constraints/eco_func.sdc ECO_BUILD=$(ECO_BUILD) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
		$(OPENROAD) -log $(ECO_BUILD)/logs/eco.log flow/eco.tcl > /dev/null

$(ECO_BUILD)/9_eco.gds: $(ECO_BUILD)/9_eco.odb
	$(call stream,$(ECO_BUILD)/9_eco.def,$(ECO_BUILD)/logs/gds)

signoff-eco: eco
	signoff run $(SIGNOFF_CONFIG) -D variant=eco

# The project's own checks, then the whole sign-off on the final layout in
# both modes at every corner
include scripts/checks.mk

own-checks: scan-shift scan-shift-fault sram-pin-reset sram-pin-reset-fault reset-sim reset-sim-fault

signoff: gds views own-checks
	signoff run $(SIGNOFF_CONFIG)

# CI: the flow through global placement and its checks
ci: ci-signoff ci-flow early check-floorplan check-floorplan-fault
	@echo "ci: 5 passed, 0 failed"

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

routed-image: $(BUILD)/9_final.odb flow/image.tcl
	STAGE=9_final IMAGE=runs/routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/image_routed.log flow/image.tcl > /dev/null

clean-flow:
	rm -rf $(BUILD)
