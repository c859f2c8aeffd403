# Scan shift, four-state reset and SRAM pin flop checks

CHECKS := build/checks
NETLIST ?= $(BUILD)/9_final.v
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
RESET_SIM_NETLIST ?= $(SYNTH_NETLIST)
STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(SRAM_DIR)/verilog
TIME_LIMIT := timeout 1200

.PHONY: scan-shift scan-shift-fault scan-tie-fault reset-sim reset-sim-fault reset-sim-routed reset-sim-routed-fault \
	sram-pin-reset sram-pin-reset-fault

# Netlist of a flow database, written into the checks folder
$(CHECKS)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl flow/common.tcl
	@mkdir -p $(CHECKS)/logs
	BUILD=$(CHECKS) DATABASE=$< NETLIST_OUT=$@ $(OPENROAD) -log $(CHECKS)/logs/write_$*.log \
		scripts/write_netlist.tcl > /dev/null

# Scan shift

# Cell models from the slow Liberty. The SRAMs are empty black boxes: no chain
# passes through them and scan_en holds them disabled.
$(CHECKS)/scan_models.v: $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
	@mkdir -p $(CHECKS)/logs
	yosys -q -l $(CHECKS)/logs/scan_models.log -p "read_liberty -lib $(MACRO_LIBS_SLOW); \
		write_verilog -noattr -blackboxes $@.macros; \
		read_liberty -ignore_miss_func $(CELL_LIB_SLOW); write_verilog -noattr $@.cells" > /dev/null
	cat $@.cells $@.macros > $@
	rm $@.cells $@.macros

scan-shift: $(NETLIST) $(SCAN_REPORT) $(CHECKS)/scan_models.v scripts/scan_shift.sh scripts/scan_cells.v \
		scripts/scan_shift_tb.sv
	scripts/scan_shift.sh $(NETLIST) $(SCAN_REPORT) $(CHECKS)/scan_models.v $(CHECKS)/scan_shift

# The shift must fail once two flops' scan inputs are swapped
scan-shift-fault: $(NETLIST) $(SCAN_REPORT) $(CHECKS)/scan_models.v scripts/scan_shift.sh scripts/scan_cells.v \
		scripts/scan_shift_tb.sv scripts/netlist_fault.py
	python3 scripts/netlist_fault.py scan $(NETLIST) $(CHECKS)/scan_fault.v
	! scripts/scan_shift.sh $(CHECKS)/scan_fault.v $(SCAN_REPORT) $(CHECKS)/scan_models.v $(CHECKS)/scan_shift_fault
	grep -q '^scan-shift: FAIL, [0-9]* of 24 chain shifts bad' $(CHECKS)/scan_shift_fault/run.log
	@echo "scan-shift-fault: the shift failed on the swapped scan inputs, as it must"

# Four-state reset simulation

RESET_SIM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_SIM_CELLS := $(CHECKS)/reset_sim_cells.v
RESET_SIM_ROUTED_NETLIST ?= $(CHECKS)/9_final.v

# The kit's cell models have no delay, so behind a clock tree a flop's Q can
# change in the same time step as the delayed clock edge reaches the next flop,
# which then takes the new value. Every flop and latch output gets 100 ps here,
# on a run-time copy of the kit's models, and the copy fails if a cell was missed.
$(RESET_SIM_CELLS): $(STDCELL_VERILOG)/sg13g2_stdcell.v scripts/checks.mk
	@mkdir -p $(CHECKS)
	sed -E 's/^(\s*buf) (\((Q|Q_N), int_fwire_IQN?\);)/\1 #0.1 \2/' $< > $@.part
	test "$$(grep -c '^\s*buf #0.1 (Q, int_fwire_IQ);' $@.part)" -eq \
		"$$(grep -c '^\s*ihp_\(dff\|latch\)[a-z0-9_]* (int_fwire_IQ,' $<)"
	mv $@.part $@

# $(1) run name, $(2) netlist, $(3) iverilog options. Each run builds its own
# simulation afresh, so that a model from other sources never stands in and two
# runs never share one. The kit's cell models draw a "sorry" for every
# edge-sensitive ifnone path, which Icarus ignores, so those lines are left out
# of the printed log.
define reset_sim_build
	mkdir -p $(CHECKS)/logs && rm -f $(CHECKS)/$(1).vvp $(CHECKS)/logs/$(1).log $(CHECKS)/logs/$(1)_build.log && \
	if [ ! -f $(2) ]; then echo "reset-sim: FAIL, no netlist $(2)"; exit 1; fi && \
	if [ -n "$$(find $(RTL_FILES) -newer $(2))" ]; then \
		echo "reset-sim: note, $(2) is older than the RTL"; fi && \
	iverilog -g2012 -DFUNCTIONAL $(3) -s reset_sim_tb -o $(CHECKS)/$(1).vvp $(RESET_SIM_MODELS) \
	-l $(RESET_SIM_CELLS) -l $(STDCELL_VERILOG)/sg13g2_udp.v \
	$(2) scripts/reset_sim_tb.sv > $(CHECKS)/logs/$(1)_build.log 2>&1; \
	status=$$?; grep -v 'ifnone with an edge-sensitive path' $(CHECKS)/logs/$(1)_build.log; exit $$status
endef

define reset_sim_pass
	$(call reset_sim_build,$(1),$(2),$(3))
	$(TIME_LIMIT) vvp -n $(CHECKS)/$(1).vvp > $(CHECKS)/logs/$(1).log 2>&1; \
		status=$$?; grep '^reset-sim:' $(CHECKS)/logs/$(1).log; exit $$status
	grep -q '^reset-sim: passed' $(CHECKS)/logs/$(1).log
endef

define reset_sim_fault
	$(call reset_sim_build,$(1),$(2),$(3))
	! $(TIME_LIMIT) vvp -n $(CHECKS)/$(1).vvp +fault=no_qm_reset > $(CHECKS)/logs/$(1).log 2>&1
	grep '^reset-sim:' $(CHECKS)/logs/$(1).log
	grep -q '^reset-sim: control output qm_cong_ready unknown' $(CHECKS)/logs/$(1).log
	grep -q '^reset-sim: FAIL' $(CHECKS)/logs/$(1).log
endef

# The synthesized netlist is checked in the recipe rather than made a
# prerequisite, because its rule would rerun synthesis in build/flow. The bench
# runs on netlists only, since Icarus cannot elaborate the RTL (packed array
# parameters, loop-indexed writes to struct fields and a continuous assignment
# to an element of a variable array).
reset-sim: scripts/reset_sim_tb.sv $(RESET_SIM_MODELS) $(RESET_SIM_CELLS)
	$(call reset_sim_pass,reset_sim,$(RESET_SIM_NETLIST))

# The check must fail when qm_rst_n is not asserted from time zero
reset-sim-fault: scripts/reset_sim_tb.sv $(RESET_SIM_MODELS) $(RESET_SIM_CELLS)
	$(call reset_sim_fault,reset_sim_fault,$(RESET_SIM_NETLIST))
	@echo "reset-sim-fault: the check failed without the qm reset, as it must"

# Routed netlist, with its scan chains, clock tree, repair buffers, ties,
# antenna diodes and fill, in operation (scan_en and test_mode at 0)
reset-sim-routed: scripts/reset_sim_tb.sv $(RESET_SIM_MODELS) $(RESET_SIM_CELLS) $(RESET_SIM_ROUTED_NETLIST)
	$(call reset_sim_pass,reset_sim_routed,$(RESET_SIM_ROUTED_NETLIST),-DSTITCHED_SCAN)

reset-sim-routed-fault: scripts/reset_sim_tb.sv $(RESET_SIM_MODELS) $(RESET_SIM_CELLS) $(RESET_SIM_ROUTED_NETLIST)
	$(call reset_sim_fault,reset_sim_routed_fault,$(RESET_SIM_ROUTED_NETLIST),-DSTITCHED_SCAN)
	@echo "reset-sim-routed-fault: the check failed without the qm reset, as it must"

# SRAM pin flops without asynchronous reset

# $(1) netlist, $(2) JSON
define netlist_json
	@mkdir -p $(CHECKS)/logs
	yosys -q -l $(CHECKS)/logs/$(notdir $(2)).log -p "read_liberty -lib $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW); \
		read_verilog $(1); hierarchy -check -top $(TOP); write_json $(2)" > /dev/null
endef

SRAM_PIN_CHECK := python3 scripts/sram_pin_reset.py --top $(TOP) --liberty $(CELL_LIB_SLOW) \
	$(foreach m,$(MACROS),--macro $(m))

sram-pin-reset: $(SYNTH_NETLIST) scripts/sram_pin_reset.py
	$(call netlist_json,$(SYNTH_NETLIST),$(CHECKS)/sram_pin_reset.json)
	$(SRAM_PIN_CHECK) $(CHECKS)/sram_pin_reset.json --list $(CHECKS)/sram_pin_flops.txt

# The check must fail once a flop that reaches an SRAM pin gets the core reset
sram-pin-reset-fault: $(SYNTH_NETLIST) scripts/sram_pin_reset.py scripts/netlist_fault.py
	$(call netlist_json,$(SYNTH_NETLIST),$(CHECKS)/sram_pin_reset.json)
	rm -f $(CHECKS)/sram_pin_flops.txt
	-$(SRAM_PIN_CHECK) $(CHECKS)/sram_pin_reset.json --list $(CHECKS)/sram_pin_flops.txt > /dev/null
	test -s $(CHECKS)/sram_pin_flops.txt
	flop=$$(awk 'NR == 1 { print $$1 }' $(CHECKS)/sram_pin_flops.txt) && \
		python3 scripts/netlist_fault.py reset $(SYNTH_NETLIST) $(CHECKS)/sram_pin_fault.v --flop "$$flop" && \
		echo "$$flop" > $(CHECKS)/sram_pin_fault.flop
	$(call netlist_json,$(CHECKS)/sram_pin_fault.v,$(CHECKS)/sram_pin_fault.json)
	! $(SRAM_PIN_CHECK) $(CHECKS)/sram_pin_fault.json > $(CHECKS)/logs/sram_pin_reset_fault.log
	cat $(CHECKS)/logs/sram_pin_reset_fault.log
	grep -qF "asynchronous reset on $$(cat $(CHECKS)/sram_pin_fault.flop) " $(CHECKS)/logs/sram_pin_reset_fault.log
	grep -q '^sram-pin-reset: FAIL' $(CHECKS)/logs/sram_pin_reset_fault.log
	@echo "sram-pin-reset-fault: the check failed on the reset flop, as it must"

# Bench fault runs

# The bench built as sign-off builds it, with the kit's SRAM models and the
# project's clock gate model, for the fault runs of the bench (scan-tie-fault
# here, fix-bench-fault in scripts/fix_function.mk). The simulation code is
# compiled without optimization, because one generated file of about 20 MB
# took 15 to 25 minutes to compile with it.
BENCH_MODELS := $(RESET_SIM_MODELS) scripts/scan_cells.v
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --top-module sorong_pcl_tb -o bench
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(1) target, $(2) folder, $(3) RTL files, $(4) bench files, $(5) run, $(6)
# the error line that the failing run must print, as a grep pattern
define bench_fault
	$(BENCH_VERILATOR) --Mdir $(2)/obj $(BENCH_MODELS) $(3) $(4) > $(2)/build.log 2>&1 || \
		{ tail -20 $(2)/build.log; echo "$(1): FAIL, the bench did not build"; exit 1; }
	timeout 600 $(2)/obj/bench +verilator+seed+1 +test=$(5) +period_ns=8.695 > $(2)/$(5).log 2>&1 || true
	grep -m 4 '^ERROR' $(2)/$(5).log
	grep '^BENCH FAIL' $(2)/$(5).log
	! grep -q '^BENCH PASS' $(2)/$(5).log
	grep -q '$(6)' $(2)/$(5).log
endef

# The bench's scan_tie run holds the RTL's scan_out at 0 in every mode, and
# sign-off runs it as an extra bench, with its mutants and coverage. It must
# fail on a copy of rtl/ with tb/faults/scan_out_tied_high.patch applied. CI
# runs it; it is not one of own-checks, which the grade runs on its own RTL.
SCAN_TIE := $(CHECKS)/scan_tie
SCAN_TIE_ERROR := ^ERROR scan_tie cycle [0-9]*: scan_out = 00000001 at .*not tied low$$

scan-tie-fault: tb/faults/scan_out_tied_high.patch $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(SCAN_TIE)
	mkdir -p $(SCAN_TIE)/src
	cp -r rtl $(SCAN_TIE)/src/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SCAN_TIE)/src \
		-i $(CURDIR)/tb/faults/scan_out_tied_high.patch > /dev/null
	$(call bench_fault,scan-tie-fault,$(SCAN_TIE),$(addprefix $(SCAN_TIE)/src/,$(RTL_FILES)),$(BENCH_FILES),scan_tie,$(SCAN_TIE_ERROR))
	@echo "scan-tie-fault: the scan_tie run failed on scan_out[0] tied high, as it must"
