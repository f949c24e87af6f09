# Own checks on the 1.1 configuration's layout

ECO_CHECKS = check-floorplan-eco1 gray-report-eco1 clock-report-eco1 vt-share-eco1 scan-sim-eco1 \
    reset-x-eco1 views-check-eco1

.PHONY: $(ECO_CHECKS) case-flow-variant
CHECK_CASES += case-flow-variant

# Fails the check $(2) when its input $(1) is missing, naming the target $(3) that makes it
define eco_input
	@test -f $(1) || { echo "$(2): FAIL, no $(1) (make $(3))"; exit 1; }
endef

# Floorplan and scan targets on the floorplan, placed and final DEFs. They
# run on the DEFs straight, because the 1.0 target would first bring the
# placement up to date.
check-floorplan-eco1:
	$(call eco_input,$(ECO_FLOW)/mbrc_floorplan.def,check-floorplan-eco1,eco-final)
	$(call eco_input,$(ECO_FLOW)/mbrc_placed.def,check-floorplan-eco1,eco-final)
	$(call eco_input,$(ECO_FINAL)/mbrc.def,check-floorplan-eco1,eco-final)
	@mkdir -p $(ECO_SCRIPTS_OUT)
	@status=0; \
	for stage in floorplan placed final; do \
	    case $$stage in \
	        floorplan) def=$(ECO_FLOW)/mbrc_floorplan.def;; \
	        placed) def=$(ECO_FLOW)/mbrc_placed.def;; \
	        final) def=$(ECO_FINAL)/mbrc.def;; \
	    esac; \
	    echo "check-floorplan-eco1: $$stage"; \
	    $(call check_floorplan,CHECK_DEF=$$def CHECK_STAGE=$$stage CHECK_CONFIG=flow/config.mk) \
	        2>&1 | tee $(ECO_SCRIPTS_OUT)/check_floorplan_$$stage.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-eco1: FAIL"; exit 1; fi

# Gray buses, clock trees and SLVT share of the final stage
gray-report-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,gray-report-eco1,eco-final)
	@$(call eco_make,gray-report,GRAY_STAGE=6_final)

clock-report-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,clock-report-eco1,eco-final)
	@$(call eco_make,clock-report,CLOCK_STAGE=6_final)

vt-share-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,vt-share-eco1,eco-final)
	@$(call eco_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the final stage
scan-sim-eco1:
	$(call eco_input,$(ECO_RESULTS)/6_final.odb,scan-sim-eco1,eco-final)
	@$(call eco_make,scan-sim,SCAN_STAGE=6_final)

# Four-state reset runs on the patched RTL and its synthesized netlist
reset-x-eco1:
	$(call eco_input,$(ECO_DIR)/design.json,reset-x-eco1,eco-source)
	$(call eco_input,$(ECO_DIR)/synth/mbrc.v,reset-x-eco1,eco-synth)
	@$(MAKE) --no-print-directory reset-x SCRIPTS_OUT=$(ECO_SCRIPTS_OUT) NETLIST=$(ECO_DIR)/synth/mbrc.v \
	    RTL_FILES="$(if $(wildcard $(ECO_DIR)/design.json),$(ECO_RTL_FILES))"

# Hand-off views against the flat block that they came from
views-check-eco1:
	$(call eco_input,$(ECO_VIEWS)/mbrc.lef,views-check-eco1,eco-views)
	@$(call eco_make,views-check,VIEWS_CHECK_OUT=$(ECO_SCRIPTS_OUT)/views-check)

# The 1.0 views, and so every 1.0 stage, must refuse the eco1 variant. The
# case builds in a folder of its own, so that a guard that lets it through
# writes over no results.
FLOW_VARIANT_CASE = $(SCRIPTS_OUT)/case-flow-variant
case-flow-variant:
	$(call expect_failure,case-flow-variant,$(MAKE) --no-print-directory views FLOW_VARIANT=eco1 \
	    FLOW_DIR=$(FLOW_VARIANT_CASE)/flow SYNTH_DIR=$(FLOW_VARIANT_CASE)/synth STAMPS=$(FLOW_VARIANT_CASE)/stamps \
	    VIEWS_DIR=$(FLOW_VARIANT_CASE)/views,^FAIL flow-variant: the 1.0 flow stages run on the base variant, not eco1)
