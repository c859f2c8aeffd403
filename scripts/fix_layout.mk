# Fix revision layout: spare cells rewired on the finished eco database, its
# views, its record and its sign-off

# The fix's build folder, as scripts/fix_function.mk also defines it
FIX_BUILD ?= build/fix
FIX_START ?= build/eco
FIX_ENV = BUILD=$(FIX_BUILD) FIX_START=$(FIX_START) FLOW_SDC=constraints/eco_func.sdc
FIX_RECORD_PARTS := eco_slow eco_fast fix_slow fix_fast

.PHONY: fix fix-views fix-report fix-own-checks fix-image signoff-fix

fix: $(FIX_BUILD)/9_final.gds

# The stage reads only the finished eco database. The patched RTL's netlist
# is for sign-off alone.
$(FIX_BUILD)/9_final.odb: flow/fix.tcl flow/incremental.tcl flow/repair.tcl flow/clock_build.tcl $(FLOW_COMMON) constraints/eco_func.sdc $(FIX_START)/9_final.odb
	mkdir -p $(FIX_BUILD)/logs
	$(FIX_ENV) $(OPENROAD) -log $(FIX_BUILD)/logs/fix.log flow/fix.tcl > /dev/null

$(FIX_BUILD)/9_final.gds: $(FIX_BUILD)/9_final.odb
	$(call stream,$(FIX_BUILD)/9_final.def,$(FIX_BUILD)/logs/gds)

$(FIX_BUILD)/views/sorong_pcl_%.lib: flow/views.tcl $(FLOW_COMMON) $(FIX_BUILD)/9_final.odb $(FIX_BUILD)/9_final.gds
	$(FIX_ENV) FLOW_CORNERS=$* $(OPENROAD) -log $(FIX_BUILD)/logs/views_$*.log flow/views.tcl > /dev/null

$(FIX_BUILD)/views/sorong_pcl_%.sdc: flow/view_sdc.tcl constraints/eco_%.sdc $(FIX_BUILD)/9_final.odb
	$(FIX_ENV) MODE=$* VIEW_SDC=constraints/eco_$*.sdc FLOW_CORNERS=slow \
		$(OPENROAD) -log $(FIX_BUILD)/logs/views_$*_sdc.log flow/view_sdc.tcl > /dev/null

fix-views: $(foreach c,$(CORNER_NAMES),$(FIX_BUILD)/views/sorong_pcl_$(c).lib) \
	$(foreach m,$(MODE_NAMES),$(FIX_BUILD)/views/sorong_pcl_$(m).sdc)

# Record of the fix: one session for each database and corner, then the
# text report. A report: it judges no figure.
$(FIX_BUILD)/reports/fix_record_%.tsv: flow/fix_report.tcl $(FLOW_COMMON) $(FIX_START)/9_final.odb $(FIX_BUILD)/9_final.odb
	rm -f $@
	$(FIX_ENV) ROLE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) -log $(FIX_BUILD)/logs/fix_report_$*.log flow/fix_report.tcl > /dev/null

fix-report: $(foreach part,$(FIX_RECORD_PARTS),$(FIX_BUILD)/reports/fix_record_$(part).tsv)
	rm -f $(FIX_BUILD)/reports/fix_record.txt
	$(FIX_ENV) ROLE=record $(OPENROAD) -log $(FIX_BUILD)/logs/fix_record.log flow/fix_report.tcl > /dev/null
	cat $(FIX_BUILD)/reports/fix_record.txt

# The spare check's fault run, which the fix's rewired spares fail, and the
# scan shift and the routed reset simulation on the fix's netlist. The fix
# moves scan data loads behind spare buffers where a key net has no fanout
# left, so its chains are shifted again.
fix-own-checks: fix
	status=0; $(MAKE) spares-frozen-fault || status=1; \
	$(MAKE) scan-shift NETLIST=$(FIX_BUILD)/9_final.v CHECKS=build/checks/fix-scan || status=1; \
	$(MAKE) reset-sim-routed RESET_SIM_ROUTED_NETLIST=$(FIX_BUILD)/9_final.v CHECKS=build/checks/fix-reset || status=1; \
	exit $$status

signoff-fix: fix fix-views fix-synth
	status=0; $(MAKE) fix-report fix-own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=fix $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The fix's used spares and new wires over the cell density (runs/fix.png)
fix-image: $(FIX_BUILD)/9_final.odb flow/spares_image.tcl scripts/def_wires.py scripts/layout_png.py
	STAGE=9_final BUILD=$(FIX_BUILD) BOXES=$(FIX_BUILD)/reports/fix_boxes.tsv \
		$(OPENROAD) -log $(FIX_BUILD)/logs/fix_image.log flow/spares_image.tcl > /dev/null
	python3 scripts/def_wires.py $(FIX_BUILD)/9_final.def fix_lane >> $(FIX_BUILD)/reports/fix_boxes.tsv
	python3 scripts/layout_png.py $(FIX_BUILD)/reports/fix_boxes.tsv runs/fix.png
