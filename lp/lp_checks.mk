# Own checks on the low-power revision's layout

LP_CHECKS = check-floorplan-lp gray-report-lp clock-report-lp vt-share-lp scan-sim-lp reset-x-lp \
    views-check-lp path-classes-lp

.PHONY: $(LP_CHECKS) gray-report-file-lp case-clock-macro-gate

# Fails the check $(2) when its input $(1) is missing, naming the target $(3) that makes it
define lp_input
	@test -f $(1) || { echo "$(2): FAIL, no $(1) (make $(3))"; exit 1; }
endef

# Floorplan and scan targets on the revision's floorplan, placed and final DEFs
check-floorplan-lp:
	$(call lp_input,$(LP_FINAL)/mbrc.def,check-floorplan-lp,lp-final)
	@mkdir -p $(LP_SCRIPTS_OUT)
	@$(call lp_make,check-floorplan)
	@$(call check_floorplan,CHECK_DEF=$(LP_FINAL)/mbrc.def CHECK_STAGE=final CHECK_CONFIG=flow/config.mk) \
	    2>&1 | tee $(LP_SCRIPTS_OUT)/check_floorplan_final.log

# Gray buses, clock trees with the gated macro clock pins, and SLVT share of
# the revision's final stage
gray-report-lp:
	$(call lp_input,$(LP_RESULTS)/6_final.odb,gray-report-lp,lp-final)
	@$(call lp_make,gray-report,GRAY_STAGE=6_final)

clock-report-lp:
	$(call lp_input,$(LP_RESULTS)/6_final.odb,clock-report-lp,lp-final)
	@$(call lp_make,clock-report,CLOCK_STAGE=6_final)

vt-share-lp:
	$(call lp_input,$(LP_RESULTS)/6_final.odb,vt-share-lp,lp-final)
	@$(call lp_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the revision's final stage, the gated
# macro clocks opened by scan_en
scan-sim-lp:
	$(call lp_input,$(LP_RESULTS)/6_final.odb,scan-sim-lp,lp-final)
	@$(call lp_make,scan-sim,SCAN_STAGE=6_final)

# Four-state reset runs on the revision's RTL and synthesized netlist
reset-x-lp:
	$(call lp_input,$(LP_DIR)/synth/mbrc.v,reset-x-lp,lp-synth)
	@$(MAKE) --no-print-directory reset-x SCRIPTS_OUT=$(LP_SCRIPTS_OUT) NETLIST=$(LP_DIR)/synth/mbrc.v \
	    RTL_FILES="$(if $(wildcard $(LP_DIR)/design.json),$(LP_RTL_FILES))"

# Hand-off views of the revision against the flat block that they came from
views-check-lp:
	$(call lp_input,$(LP_VIEWS)/mbrc.lef,views-check-lp,lp-views)
	@$(call lp_make,views-check,VIEWS_CHECK_OUT=$(LP_SCRIPTS_OUT)/views-check)

# Worst paths by class at 1.0 ns, the macro clock gates' enables among them,
# with the parasitics of the revision's sign-off run where it has run
path-classes-lp:
	$(call lp_input,$(LP_RESULTS)/6_final.odb,path-classes-lp,lp-final)
	@$(call lp_make,path-classes,GRAY_STAGE=6_final \
	    PATH_SPEF_DIR=$(wildcard build/signoff/mbrc_lp_fix/parasitics))

# The revision's Gray report as a committed deliverable
gray-report-file-lp:
	@$(call lp_make,gray-report-file,GRAY_STAGE=6_final GRAY_REPORT_FILE=runs/gray_report_lp.txt \
	    GRAY_LAYOUT="the routed layout of the low-power revision")

# Clock report on a tree whose gated RAM clock pin arrives far behind its
# registers, with no register path to show it in the skew
case-clock-macro-gate:
	$(call expect_failure,case-clock-macro-gate,$(MAKE) --no-print-directory clock-report \
	    SCRIPTS_OUT=$(SCRIPTS_OUT)/case-clock-macro-gate \
	    CLOCK_DESIGN="$(call case_netlist,clock_late_macro_gate.v,clock_macro_case,clock_case.sdc)",^FAIL SS core_clk: gated macro clock pin ram/clk [0-9.]+ ps from the register mean)
CHECK_CASES += case-clock-macro-gate
