# Own checks on the ECO 1 layout

ECO_SCRIPTS_OUT = $(ECO_DIR)/scripts
ECO_CHECKS = check-floorplan-eco1 gray-report-eco1 clock-report-eco1 vt-share-eco1 scan-sim-eco1 \
    reset-x-eco1 views-check-eco1

.PHONY: $(ECO_CHECKS) case-flow-variant
CHECK_CASES += case-flow-variant

# Fails the check $(2) when its input $(1) is missing, naming the target $(3) that makes it
define eco_input
	@test -f $(1) || { echo "$(2): FAIL, no $(1) (make $(3))"; exit 1; }
endef

# Runs the 1.0 target $(1) with the settings $(2) in a make of its own on
# the eco1 variant, so that RESULTS here and the flow's results folder are
# both those of the ECO. The 1.0 stages refuse that variant.
eco1_make = $(MAKE) --no-print-directory $(1) FLOW_VARIANT=eco1 SCRIPTS_OUT=$(ECO_SCRIPTS_OUT) $(2)

# Floorplan and scan targets on the final ECO DEF, chains included
check-floorplan-eco1: eco-final
	$(call eco_input,$(ECO_FINAL)/mbrc.def,check-floorplan-eco1,eco-final)
	@mkdir -p $(ECO_SCRIPTS_OUT)
	@$(call check_floorplan,CHECK_DEF=$(ECO_FINAL)/mbrc.def CHECK_STAGE=final CHECK_CONFIG=flow/config.mk) \
	    2>&1 | tee $(ECO_SCRIPTS_OUT)/check_floorplan.log

# Gray buses, clock trees and SLVT share of the final ECO stage
gray-report-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,gray-report-eco1,eco-final)
	@$(call eco1_make,gray-report,GRAY_STAGE=6_final)

clock-report-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,clock-report-eco1,eco-final)
	@$(call eco1_make,clock-report,CLOCK_STAGE=6_final)

vt-share-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,vt-share-eco1,eco-final)
	@$(call eco1_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the final ECO stage, with the lengths
# that the ECO script wrote
scan-sim-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,scan-sim-eco1,eco-final)
	$(call eco_input,$(ECO_CHAINS),scan-sim-eco1,eco-layout)
	@$(call eco1_make,scan-sim,SCAN_STAGE=6_final SCAN_CHAINS=$(ECO_CHAINS))

# Four-state reset runs on the patched RTL and its synthesized netlist
reset-x-eco1:
	$(call eco_input,$(ECO_DIR)/design.json,reset-x-eco1,eco-source)
	$(call eco_input,$(ECO_DIR)/synth/mbrc.v,reset-x-eco1,eco-synth)
	@$(MAKE) --no-print-directory reset-x SCRIPTS_OUT=$(ECO_SCRIPTS_OUT) NETLIST=$(ECO_DIR)/synth/mbrc.v \
	    RTL_FILES="$(if $(wildcard $(ECO_DIR)/design.json),$(ECO_RTL_FILES))"

# Hand-off views of the ECO against the flat ECO block that they came from
views-check-eco1:
	$(call eco_input,$(ECO_VIEWS)/mbrc.lef,views-check-eco1,eco-views)
	@$(call eco1_make,views-check,VIEWS_DIR=$(ECO_VIEWS) VIEWS_CHECK_OUT=$(ECO_SCRIPTS_OUT)/views-check)

# The 1.0 views, and so every 1.0 stage, must refuse the eco1 variant. The
# case builds in a folder of its own, so that a guard that lets it through
# writes over no results.
FLOW_VARIANT_CASE = $(SCRIPTS_OUT)/case-flow-variant
case-flow-variant:
	$(call expect_failure,case-flow-variant,$(MAKE) --no-print-directory views FLOW_VARIANT=eco1 \
	    FLOW_DIR=$(FLOW_VARIANT_CASE)/flow SYNTH_DIR=$(FLOW_VARIANT_CASE)/synth STAMPS=$(FLOW_VARIANT_CASE)/stamps \
	    VIEWS_DIR=$(FLOW_VARIANT_CASE)/views,^FAIL flow-variant: the 1.0 flow stages run on the base variant, not eco1)
