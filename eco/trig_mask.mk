# The compact derivative with the trigger mask and the repair, laid out anew
# with the derivative's settings

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/trig_mask.patch
ECO2_CONFIG := signoff/mbrc_compact_eco2_fix.toml
ECO2_REPAIR_PATCHES ?= $(REPAIR_PATCH) eco/repair_bench_mask.patch
ECO2_SOURCES = $(ECO_SOURCES) $(ECO2_PATCH) $(ECO2_REPAIR_PATCHES)

.PHONY: eco2-source eco2-synth eco2-bench

# Patched copy of the derivative's sources: the mute patch, the mask, then
# the repair and its bench tests
eco2-source:
	@$(STAMPED) $(ECO2_DIR)/stamps/source 'rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) \
	    && cp -r rtl tb model design.json $(ECO2_SRC)/ \
	    && patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    && patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO2_PATCH) \
	    $(foreach patch,$(ECO2_REPAIR_PATCHES),&& $(call apply_patch,$(ECO2_SRC),$(patch))) \
	    && eco/design_copy.py $(ECO2_SRC) $(ECO2_DIR)/design.json' $(ECO2_SOURCES)

ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["files"]))')

# Synthesis of the patched RTL, the reference of the equivalence checks
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth STAMPS=$(ECO2_DIR)/stamps \
	    RTL_FILES="$(ECO2_RTL_FILES)"

# Sign-off checks of the patched copy that need only the sources
eco2-bench: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco2-bench

ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_RESULTS = $(ECO2_FLOW)/results/asap7/mbrc/base
ECO2_FINAL = $(ECO2_FLOW)/final
ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_SCRIPTS_OUT := $(ECO2_DIR)/scripts

# Runs the 1.0 target $(1) with the settings $(2) on the derivative with the
# mask: its own synthesis, flow, stamps, views and script folders, the
# patched RTL and the derivative's slot, macro arrangement and spare cells
eco2_make = $(MAKE) --no-print-directory $(1) FLOW_DIR=$(ECO2_FLOW) SYNTH_DIR=$(ECO2_DIR)/synth \
    STAMPS=$(ECO2_DIR)/stamps VIEWS_DIR=$(ECO2_VIEWS) SCRIPTS_OUT=$(ECO2_SCRIPTS_OUT) \
    EQ_DIR=$(EQ_DIR)_eco2 SIGNOFF_CONFIG=$(ECO2_CONFIG) RTL_FILES="$(ECO2_RTL_FILES)" \
    CORE_ROWS=$(COMPACT_ROWS) MBRC_FLOORPLAN=compact PLACE_DENSITY=$(COMPACT_DENSITY) MBRC_SPARES=1 $(2)

.PHONY: eco2-place eco2-final eco2-views eco2-check-placed eco2-early signoff-run-eco2 eco2-image

eco2-place: eco2-source
	@$(call eco2_make,place)

eco2-final: eco2-source
	@$(call eco2_make,final)

eco2-views: eco2-source
	@$(call eco2_make,views,VIEW_TARGET=eco2-views)

eco2-check-placed: eco2-source
	@$(call eco2_make,check-placed)

eco2-early: eco2-source
	@$(call eco2_make,place)
	signoff run $(ECO2_CONFIG) --early $(ECO2_FLOW)/mbrc_placed.def --out build/signoff-early-eco2

# The sign-off command on the derivative with the mask
signoff-run-eco2: eco2-synth eco2-final eco2-views
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_compact_eco2_fix | tee build/signoff-run-eco2.log
	@tail -n 1 build/signoff-run-eco2.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-eco2: not signed off"; exit 1; }

# Own checks on its layout
ECO2_CHECKS = check-floorplan-eco2 gray-report-eco2 clock-report-eco2 vt-share-eco2 scan-sim-eco2 \
    reset-x-eco2 views-check-eco2 path-classes-eco2 spares-report-eco2

.PHONY: $(ECO2_CHECKS) reset-x-eco2-stage

# Floorplan and scan targets on the floorplan, placed and final DEFs
check-floorplan-eco2:
	$(call compact_input,$(ECO2_FLOW)/mbrc_floorplan.def,check-floorplan-eco2,eco2-final)
	$(call compact_input,$(ECO2_FLOW)/mbrc_placed.def,check-floorplan-eco2,eco2-final)
	$(call compact_input,$(ECO2_FINAL)/mbrc.def,check-floorplan-eco2,eco2-final)
	@mkdir -p $(ECO2_SCRIPTS_OUT)
	@status=0; \
	for stage in floorplan placed final; do \
	    case $$stage in \
	        floorplan) def=$(ECO2_FLOW)/mbrc_floorplan.def;; \
	        placed) def=$(ECO2_FLOW)/mbrc_placed.def;; \
	        final) def=$(ECO2_FINAL)/mbrc.def;; \
	    esac; \
	    echo "check-floorplan-eco2: $$stage"; \
	    $(call check_floorplan,MBRC_FLOORPLAN=compact CHECK_DEF=$$def CHECK_STAGE=$$stage CHECK_CONFIG=flow/config.mk) \
	        2>&1 | tee $(ECO2_SCRIPTS_OUT)/check_floorplan_$$stage.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-eco2: FAIL"; exit 1; fi

# Gray buses, clock trees and SLVT share of the final stage
gray-report-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,gray-report-eco2,eco2-final)
	@$(call eco2_make,gray-report,GRAY_STAGE=6_final)

clock-report-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,clock-report-eco2,eco2-final)
	@$(call eco2_make,clock-report,CLOCK_STAGE=6_final)

vt-share-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,vt-share-eco2,eco2-final)
	@$(call eco2_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the final stage
scan-sim-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,scan-sim-eco2,eco2-final)
	@$(call eco2_make,scan-sim,SCAN_STAGE=6_final)

# Four-state reset runs on the patched RTL and on the final stage's
# netlist, each ending with a read of CTRL, which shows TRIG_MASK
reset-x-eco2:
	$(call compact_input,$(ECO2_DIR)/design.json,reset-x-eco2,eco2-source)
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,reset-x-eco2,eco2-final)
	@$(call eco2_make,reset-x-eco2-stage)

reset-x-eco2-stage:
	@$(MAKE) --no-print-directory reset-bench RESET_RUN=rtl RESET_SIMULATE=SIMULATE RESET_PLUSARGS=+read_ctrl \
	    RESET_FILES="$(RTL_FILES) $(shell cat sim/files.f)"
	$(call stage_netlist,6_final,$(SCRIPTS_OUT)/reset_x/final.v)
	@$(call rvt_copy,$(SCRIPTS_OUT)/reset_x/final.v,$(SCRIPTS_OUT)/reset_x/final_rvt.v)
	@$(MAKE) --no-print-directory reset-bench RESET_RUN=netlist RESET_SIMULATE=SIMULATE_NETLIST RESET_PLUSARGS=+read_ctrl \
	    RESET_FILES="$(KIT_MODELS) $(MACRO_MODELS) $(SCRIPTS_OUT)/reset_x/final_rvt.v"

# Hand-off views against the flat block that they came from
views-check-eco2:
	$(call compact_input,$(ECO2_VIEWS)/mbrc.lef,views-check-eco2,eco2-views)
	@$(call eco2_make,views-check,VIEWS_CHECK_OUT=$(ECO2_SCRIPTS_OUT)/views-check)

# Worst paths by class at 1.0 ns, with the parasitics of the sign-off run
# where it has run
path-classes-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,path-classes-eco2,eco2-final)
	@$(call eco2_make,path-classes,GRAY_STAGE=6_final \
	    PATH_SPEF_DIR=$(wildcard build/signoff/mbrc_compact_eco2_fix/parasitics))

# Spare cells of the final DEF, every one of them tied
spares-report-eco2:
	$(call compact_input,$(ECO2_FINAL)/mbrc.def,spares-report-eco2,eco2-final)
	@$(MAKE) --no-print-directory spares-report SPARES_DEF=$(ECO2_FINAL)/mbrc.def \
	    SPARES_REPORT=$(ECO2_SCRIPTS_OUT)/spares_report.txt

# The Gray report as a committed deliverable
gray-report-file-eco2:
	$(call compact_input,$(ECO2_RESULTS)/6_final.odb,gray-report-file-eco2,eco2-final)
	@$(call eco2_make,gray-report-file,GRAY_STAGE=6_final GRAY_REPORT_FILE=runs/gray_report_compact_eco2.txt \
	    GRAY_LAYOUT="the routed layout of the compact derivative with the trigger mask")
.PHONY: gray-report-file-eco2

# Layout picture
eco2-image: eco2-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_FINAL)/mbrc.def IMAGE_FILE=doc/images/layout_compact_eco2.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(ECO2_DIR)/layout_image.log 2>&1
