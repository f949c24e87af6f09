# Own checks on the 1.1 GHz grade's layout

GRADE_CHECKS = check-floorplan-grade gray-report-grade clock-report-grade vt-share-grade scan-sim-grade \
    reset-x-grade views-check-grade path-classes-grade

.PHONY: $(GRADE_CHECKS) gray-report-file-grade

# Fails the check $(2) when its input $(1) is missing, naming the target $(3) that makes it
define grade_input
	@test -f $(1) || { echo "$(2): FAIL, no $(1) (make $(3))"; exit 1; }
endef

# Floorplan and scan targets on the grade's floorplan, placed and final DEFs
check-floorplan-grade:
	$(call grade_input,$(GRADE_FINAL)/mbrc.def,check-floorplan-grade,grade-final)
	@mkdir -p $(GRADE_SCRIPTS_OUT)
	@$(call grade_make,check-floorplan)
	@$(call check_floorplan,CHECK_DEF=$(GRADE_FINAL)/mbrc.def CHECK_STAGE=final CHECK_CONFIG=flow/config.mk) \
	    2>&1 | tee $(GRADE_SCRIPTS_OUT)/check_floorplan_final.log

# Gray buses, clock trees and SLVT share of the grade's final stage
gray-report-grade:
	$(call grade_input,$(GRADE_RESULTS)/6_final.odb,gray-report-grade,grade-final)
	@$(call grade_make,gray-report,GRAY_STAGE=6_final)

clock-report-grade:
	$(call grade_input,$(GRADE_RESULTS)/6_final.odb,clock-report-grade,grade-final)
	@$(call grade_make,clock-report,CLOCK_STAGE=6_final)

vt-share-grade:
	$(call grade_input,$(GRADE_RESULTS)/6_final.odb,vt-share-grade,grade-final)
	@$(call grade_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the grade's final stage
scan-sim-grade:
	$(call grade_input,$(GRADE_RESULTS)/6_final.odb,scan-sim-grade,grade-final)
	@$(call grade_make,scan-sim,SCAN_STAGE=6_final)

# Four-state reset runs on the patched RTL and the grade's synthesized netlist
reset-x-grade:
	$(call grade_input,$(GRADE_DIR)/synth/mbrc.v,reset-x-grade,grade-synth)
	@$(MAKE) --no-print-directory reset-x SCRIPTS_OUT=$(GRADE_SCRIPTS_OUT) NETLIST=$(GRADE_DIR)/synth/mbrc.v \
	    RTL_FILES="$(if $(wildcard $(ECO_DIR)/design.json),$(ECO_RTL_FILES))"

# Hand-off views of the grade against the flat block that they came from
views-check-grade:
	$(call grade_input,$(GRADE_VIEWS)/mbrc.lef,views-check-grade,grade-views)
	@$(call grade_make,views-check,VIEWS_CHECK_OUT=$(GRADE_SCRIPTS_OUT)/views-check)

# Worst paths by class at 0.909 ns, with the parasitics of the grade's
# sign-off run where it has run
path-classes-grade:
	$(call grade_input,$(GRADE_RESULTS)/6_final.odb,path-classes-grade,grade-final)
	@$(call grade_make,path-classes,GRAY_STAGE=6_final \
	    PATH_SPEF_DIR=$(wildcard build/signoff/mbrc_1100mhz_fix/parasitics))

# The grade's Gray report as a committed deliverable
gray-report-file-grade:
	@$(call grade_make,gray-report-file,GRAY_STAGE=6_final GRAY_REPORT_FILE=runs/gray_report_1100mhz.txt \
	    GRAY_LAYOUT="the routed layout of the 1.1 GHz grade")
