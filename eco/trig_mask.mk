# ECO 2: trigger mask on the compact derivative, from its spare cells

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/trig_mask.patch
ECO2_CONFIG := signoff/mbrc_compact_eco2.toml
ECO2_SOURCES = $(ECO_SOURCES) $(ECO2_PATCH)

.PHONY: eco2-source eco2-synth eco2-bench

# Patched copy of the derivative's sources: the mute patch, then the mask
eco2-source:
	@$(STAMPED) $(ECO2_DIR)/stamps/source 'rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) \
	    && cp -r rtl tb model design.json $(ECO2_SRC)/ \
	    && patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    && patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO2_PATCH) \
	    && eco/design_copy.py $(ECO2_SRC) $(ECO2_DIR)/design.json' $(ECO2_SOURCES)

ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["files"]))')

# Synthesis of the patched RTL, the reference of the equivalence checks
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth STAMPS=$(ECO2_DIR)/stamps \
	    RTL_FILES="$(ECO2_RTL_FILES)"

# Sign-off checks of the patched copy that need only the sources
eco2-bench: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco2-bench

# The routed derivative is the start; the fix is a flow variant beside it
ECO2_RESULTS = $(COMPACT_FLOW)/results/asap7/mbrc/eco2
ECO2_WORK := $(ECO2_DIR)/work
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_VIEWS := $(ECO2_DIR)/views

# Spare groups and nets of the fix, as the plan chooses them from the
# spare report and the released netlist
ECO2_SETTINGS = ECO2_REGISTER_GROUP=17 ECO2_TRIGGER_GROUP=30 ECO2_READ_GROUP=24 \
    ECO2_DECODE_NET=_09090_ ECO2_RESET_NET=net1283

# Lowest mask that the fix keeps: the changed nets route on M1 to M4
ECO2_TOP_LAYER := M4

.PHONY: eco2-patch eco2-route eco2-final eco2-views

# Connections of the spare cells on the released database; the changed
# nets lose their wires
eco2-patch: compact-final
	@$(STAMPED) $(ECO2_DIR)/stamps/patch '$(call compact_make,eco2-patch-stage)' \
	    $(COMPACT_RESULTS)/6_final.odb $(COMPACT_RESULTS)/6_final.sdc eco/trig_mask_eco.tcl eco/trig_mask_nets.py \
	    eco/trig_mask.mk
	@grep -E "^ECO:" $(ECO2_WORK)/patch.log

# The slow corner's Liberty files, for the functions of the cells
ECO2_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)

eco2-patch-stage:
	mkdir -p $(ECO2_RESULTS) $(ECO2_WORK)
	python3 eco/trig_mask_nets.py $(COMPACT_FINAL)/mbrc.def $(ECO2_LIBERTY) > $(ECO2_WORK)/nets.log 2>&1 \
	    || { cat $(ECO2_WORK)/nets.log; exit 1; }
	grep -E "^(PASS|trig_mask_nets)" $(ECO2_WORK)/nets.log
	cp $(RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_start.sdc
	$(PNR_SCRIPT)$(CURDIR)/eco/trig_mask_eco.tcl FLOW_VARIANT=eco2 RUN_LOG_NAME_STEM=eco2_patch \
	    $(ECO2_SETTINGS) ECO2_NETS=$(CURDIR)/$(ECO2_WORK)/changed_nets.txt \
	    ECO2_PATCHED_DEF=$(CURDIR)/$(ECO2_WORK)/patched.def > $(ECO2_WORK)/patch.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/patch.log; exit 1; }

# The changed nets routed with every other wire held as it was released,
# spliced into the patched DEF and read into the database of the variant
eco2-route: eco2-patch
	@$(STAMPED) $(ECO2_DIR)/stamps/route '$(call compact_make,eco2-route-stage)' \
	    $(ECO2_WORK)/patched.def $(ECO2_WORK)/changed_nets.txt eco/held_wiring.py eco/held_route.tcl eco/def_to_db.tcl
	@grep -E "^held|DRT-0199|Number of violations" $(ECO2_WORK)/route.log | tail -n 8

eco2-route-stage:
	python3 eco/held_wiring.py layers $(COMPACT_FINAL)/mbrc.def $(ECO2_WORK)/changed_nets.txt $(ECO2_TOP_LAYER) > $(ECO2_WORK)/start_layers.txt
	python3 eco/held_wiring.py hold $(ECO2_WORK)/patched.def $(ECO2_WORK)/changed_nets.txt $(ECO2_WORK)/scratch.def
	$(PNR_SCRIPT)$(CURDIR)/eco/held_route.tcl FLOW_VARIANT=eco2 RUN_LOG_NAME_STEM=eco2_route \
	    HELD_SCRATCH_DEF=$(CURDIR)/$(ECO2_WORK)/scratch.def HELD_ROUTED_DEF=$(CURDIR)/$(ECO2_WORK)/scratch_routed.def \
	    HELD_DRC_REPORT=$(CURDIR)/$(ECO2_WORK)/route_drc.rpt HELD_TOP_LAYER=$(ECO2_TOP_LAYER) > $(ECO2_WORK)/route.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/route.log; exit 1; }
	python3 eco/held_wiring.py splice $(ECO2_WORK)/patched.def $(ECO2_WORK)/scratch_routed.def \
	    $(ECO2_WORK)/changed_nets.txt $(ECO2_WORK)/routed.def
	python3 eco/held_wiring.py layers $(ECO2_WORK)/routed.def $(ECO2_WORK)/changed_nets.txt $(ECO2_TOP_LAYER) > $(ECO2_WORK)/routed_layers.txt
	$(PNR_SCRIPT)$(CURDIR)/eco/def_to_db.tcl FLOW_VARIANT=eco2 RUN_LOG_NAME_STEM=eco2_db \
	    DB_DEF=$(CURDIR)/$(ECO2_WORK)/routed.def DB_FILE=$(CURDIR)/$(ECO2_RESULTS)/6_1_fill.odb > $(ECO2_WORK)/db.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/db.log; exit 1; }

# Final report, DEF and merged GDS of the fixed database
eco2-final: eco2-route
	@$(STAMPED) $(ECO2_DIR)/stamps/final '$(call compact_make,eco2-final-stage)' \
	    $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/eco_start.sdc
	@ls -l $(ECO2_FINAL)

eco2-final-stage:
	cp $(ECO2_RESULTS)/eco_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/eco_start.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/mbrc.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/mbrc.gds

# Hand-off views of the fixed database, each in a session of its own
eco2-views: eco2-final
	@$(STAMPED) $(ECO2_DIR)/stamps/views '$(call compact_make,eco2-views-stage)' \
	    $(ECO2_RESULTS)/6_final.odb flow/views.tcl constraints/mbrc_func.sdc constraints/mbrc_shift.sdc \
	    constraints/mbrc_common.sdc
	@ls -l $(ECO2_VIEWS)

eco2-views-stage:
	rm -rf $(ECO2_VIEWS) && mkdir -p $(ECO2_VIEWS)
	$(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco2 VIEW_TARGET=eco2-views VIEW_JOB=slow CORNERS=slow \
	    VIEW_DIR=$(CURDIR)/$(ECO2_VIEWS) RUN_LOG_NAME_STEM=views_slow
	$(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco2 VIEW_TARGET=eco2-views VIEW_JOB=fast CORNERS=fast \
	    VIEW_DIR=$(CURDIR)/$(ECO2_VIEWS) RUN_LOG_NAME_STEM=views_fast
	$(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco2 VIEW_TARGET=eco2-views VIEW_JOB=func \
	    VIEW_DIR=$(CURDIR)/$(ECO2_VIEWS) RUN_LOG_NAME_STEM=views_func
	$(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco2 VIEW_TARGET=eco2-views VIEW_JOB=shift \
	    VIEW_DIR=$(CURDIR)/$(ECO2_VIEWS) RUN_LOG_NAME_STEM=views_shift

.PHONY: eco2-patch-stage eco2-route-stage eco2-final-stage eco2-views-stage signoff-run-eco2

# The sign-off command on the fixed layout
signoff-run-eco2: eco2-synth eco2-final eco2-views
	signoff run $(ECO2_CONFIG) --out build/signoff/mbrc_compact_eco2 | tee build/signoff-run-eco2.log
	@tail -n 1 build/signoff-run-eco2.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-eco2: not signed off"; exit 1; }

# Own checks on the fixed layout
ECO2_SCRIPTS_OUT := $(ECO2_DIR)/scripts
ECO2_CHECKS = check-floorplan-eco2 gray-report-eco2 clock-report-eco2 vt-share-eco2 scan-sim-eco2 \
    reset-x-eco2 views-check-eco2 path-classes-eco2 spares-report-eco2 $(ECO2_CASES)

# The spare cells that the fix uses, as the plan lists them
ECO2_USED = spare_17_inv0 spare_17_nor2 spare_17_aoi21 spare_17_oai21 spare_17_dff0 \
    spare_30_inv0 spare_30_nor2 spare_30_buf spare_24_nand2 spare_24_nor2 spare_24_aoi21 spare_24_inv0

# Spare groups whose paths the path classes name as the fix's
ECO2_FIX_CELLS = spare_17_* spare_24_* spare_30_*

.PHONY: $(ECO2_CHECKS) reset-x-eco2-stage

# Runs the compact derivative's target $(1) on the fixed variant with the settings $(2)
eco2_make = $(call compact_make,$(1),FLOW_VARIANT=eco2 SCRIPTS_OUT=$(ECO2_SCRIPTS_OUT) $(2))

# Floorplan and scan targets on the fixed DEF, chains included
check-floorplan-eco2:
	$(call compact_input,$(ECO2_FINAL)/mbrc.def,check-floorplan-eco2,eco2-final)
	@mkdir -p $(ECO2_SCRIPTS_OUT)
	@$(call check_floorplan,MBRC_FLOORPLAN=compact CHECK_DEF=$(ECO2_FINAL)/mbrc.def CHECK_STAGE=final \
	    CHECK_CONFIG=flow/config.mk) 2>&1 | tee $(ECO2_SCRIPTS_OUT)/check_floorplan_final.log

# Gray buses, clock trees and SLVT share of the fixed database
gray-report-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,gray-report-eco2,eco2-final)
	@$(call eco2_make,gray-report,GRAY_STAGE=6_final)

clock-report-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,clock-report-eco2,eco2-final)
	@$(call eco2_make,clock-report,CLOCK_STAGE=6_final)

vt-share-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,vt-share-eco2,eco2-final)
	@$(call eco2_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain; the fix leaves the chains as released
scan-sim-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,scan-sim-eco2,eco2-final)
	@$(call eco2_make,scan-sim,SCAN_STAGE=6_final SCAN_CHAINS=$(COMPACT_FLOW)/logs/asap7/mbrc/base/3_3_place_gp.log)

# Four-state reset runs on the patched RTL and on the fixed layout's netlist,
# each ending with a read of CTRL, which shows TRIG_MASK
reset-x-eco2:
	$(call compact_input,$(ECO2_DIR)/design.json,reset-x-eco2,eco2-source)
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,reset-x-eco2,eco2-final)
	@$(call eco2_make,reset-x-eco2-stage,RTL_FILES="$(ECO2_RTL_FILES)")

reset-x-eco2-stage:
	@$(MAKE) --no-print-directory reset-bench RESET_RUN=rtl RESET_SIMULATE=SIMULATE RESET_PLUSARGS=+read_ctrl \
	    RESET_FILES="$(RTL_FILES) $(shell cat sim/files.f)"
	$(call stage_netlist,6_final,$(SCRIPTS_OUT)/reset_x/final.v)
	@$(call rvt_copy,$(SCRIPTS_OUT)/reset_x/final.v,$(SCRIPTS_OUT)/reset_x/final_rvt.v)
	@$(MAKE) --no-print-directory reset-bench RESET_RUN=netlist RESET_SIMULATE=SIMULATE_NETLIST RESET_PLUSARGS=+read_ctrl \
	    RESET_FILES="$(KIT_MODELS) $(MACRO_MODELS) $(SCRIPTS_OUT)/reset_x/final_rvt.v"

# Hand-off views of the fix against the flat block that they came from
views-check-eco2:
	$(call compact_input,$(ECO2_VIEWS)/mbrc.lef,views-check-eco2,eco2-views)
	@$(call eco2_make,views-check,VIEWS_DIR=$(ECO2_VIEWS) VIEWS_CHECK_OUT=$(ECO2_SCRIPTS_OUT)/views-check)

# Worst paths by class at 1.0 ns, the fix's paths in a class of their own
path-classes-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,path-classes-eco2,eco2-final)
	@$(call eco2_make,path-classes,GRAY_STAGE=6_final FIX_CELLS="$(ECO2_FIX_CELLS)" \
	    PATH_SPEF_DIR=$(wildcard build/signoff/mbrc_compact_eco2/parasitics))

# Spare cells of the fixed DEF: the used ones exactly as planned, the rest tied
spares-report-eco2:
	$(call compact_input,$(ECO2_FINAL)/mbrc.def,spares-report-eco2,eco2-final)
	@$(MAKE) --no-print-directory spares-report SPARES_DEF=$(ECO2_FINAL)/mbrc.def \
	    SPARES_REPORT=$(ECO2_SCRIPTS_OUT)/spares_report.txt SPARES_USED="$(ECO2_USED)"

# The net check on a released DEF whose decode gate is an OR, and the layer
# check with M3 as the highest layer that the changed nets may use
ECO2_CASES = case-trig-mask-nets case-held-layers
.PHONY: $(ECO2_CASES)

case-trig-mask-nets:
	$(call compact_input,$(COMPACT_FINAL)/mbrc.def,case-trig-mask-nets,compact-final)
	@mkdir -p $(ECO2_SCRIPTS_OUT)
	@sed -E -f tests/cases/trig_mask_nets_or.sed $(COMPACT_FINAL)/mbrc.def > $(ECO2_SCRIPTS_OUT)/decode_or.def
	$(call expect_failure,case-trig-mask-nets,python3 eco/trig_mask_nets.py $(ECO2_SCRIPTS_OUT)/decode_or.def \
	    $(ECO2_LIBERTY),^FAIL decode of words 1, 8 to 11 and 24 to 31: _09090_)

case-held-layers:
	$(call compact_input,$(ECO2_WORK)/changed_nets.txt,case-held-layers,eco2-patch)
	$(call expect_failure,case-held-layers,python3 eco/held_wiring.py layers $(COMPACT_FINAL)/mbrc.def \
	    $(ECO2_WORK)/changed_nets.txt M3,^held_wiring: FAIL, [0-9]+ nets have shapes above M3)

# Layout picture of the fixed layout with the fix's cells and wires marked
eco2-image: eco2-final
	$(PYTHON_EXE) eco/fix_image.py $(ECO2_FINAL)/mbrc.gds $(ECO2_FINAL)/mbrc.def $(ECO2_WORK)/changed_nets.txt \
	    doc/images/layout_compact_eco2.png $(foreach cell,$(ECO2_USED),'^$(cell)$$')
.PHONY: eco2-image

# The fixed layout's spare cell report as a committed deliverable
spares-report-file-eco2: spares-report-eco2
	@test -n "$(SPARES_RUN)" || { echo "spares-report-file-eco2: name the run with SPARES_RUN"; exit 1; }
	@commit=$$(git describe --always --dirty); \
	{ echo "Spare cell report of Mantova-BRC, written by make spares-report-file-eco2 (scripts/spares_report.tcl) on the routed layout of the trigger-mask fix of commit $$commit, run $(SPARES_RUN)."; \
	    echo; cat $(ECO2_SCRIPTS_OUT)/spares_report.txt; } > runs/spares_compact_eco2.txt
	@echo "spares-report-file-eco2: wrote runs/spares_compact_eco2.txt"
.PHONY: spares-report-file-eco2

# The fixed layout's Gray report as a committed deliverable
gray-report-file-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,gray-report-file-eco2,eco2-final)
	@$(call eco2_make,gray-report-file,GRAY_STAGE=6_final GRAY_REPORT_FILE=runs/gray_report_compact_eco2.txt \
	    GRAY_LAYOUT="the routed layout of the trigger-mask fix")
.PHONY: gray-report-file-eco2
