# Own checks on the second low-power revision's layout

LP2_CHECKS = check-floorplan-lp2 gray-report-lp2 clock-report-lp2 vt-share-lp2 scan-sim-lp2 reset-x-lp2 \
    views-check-lp2 path-classes-lp2

LP2_RESULTS = $(LP2_FLOW)/results/asap7/mbrc/base

# Path classes that only this revision has, each of which must hold an
# endpoint of every check
LP2_PATH_CLASSES = coefficient RAM gate enable$(comma)held-word gate enable$(comma)skip flag$(comma)delay-line reuse compare

.PHONY: $(LP2_CHECKS) gray-report-file-lp2 case-lp2-clock-nested-straight case-lp2-clock-nested-late \
    case-lp2-clock-nested-count case-lp2-clock-macro-count case-lp2-path-classes-required case-lp2-checks-no-layout
CHECK_CASES += case-lp2-clock-nested-straight case-lp2-clock-nested-late case-lp2-clock-nested-count \
    case-lp2-clock-macro-count case-lp2-path-classes-required case-lp2-checks-no-layout

# Fails the check $(2) when its input $(1) is missing, naming the target $(3) that makes it
define lp2_input
	@test -f $(1) || { echo "$(2): FAIL, no $(1) (make $(3))"; exit 1; }
endef

# Floorplan and scan checks on the revision's floorplan, placed and final
# DEFs. They run on the DEFs straight, because the 1.0 target would first
# bring the revision's placement up to date.
check-floorplan-lp2:
	$(call lp2_input,$(LP2_FLOW)/mbrc_floorplan.def,check-floorplan-lp2,lp2-final)
	$(call lp2_input,$(LP2_FLOW)/mbrc_placed.def,check-floorplan-lp2,lp2-final)
	$(call lp2_input,$(LP2_FINAL)/mbrc.def,check-floorplan-lp2,lp2-final)
	@mkdir -p $(LP2_SCRIPTS_OUT)
	@status=0; \
	for stage in floorplan placed final; do \
	    case $$stage in \
	        floorplan) def=$(LP2_FLOW)/mbrc_floorplan.def;; \
	        placed) def=$(LP2_FLOW)/mbrc_placed.def;; \
	        final) def=$(LP2_FINAL)/mbrc.def;; \
	    esac; \
	    echo "check-floorplan-lp2: $$stage"; \
	    $(call check_floorplan,CHECK_DEF=$$def CHECK_STAGE=$$stage CHECK_CONFIG=flow/config.mk) \
	        2>&1 | tee $(LP2_SCRIPTS_OUT)/check_floorplan_$$stage.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-lp2: FAIL"; exit 1; fi

# Gray buses at SS and FF, clock trees with the ten gated macro clock pins
# and the trees below the four nested gates, and SLVT share of the final stage
gray-report-lp2:
	$(call lp2_input,$(LP2_RESULTS)/6_final.odb,gray-report-lp2,lp2-final)
	@$(call lp2_make,gray-report,GRAY_STAGE=6_final)

clock-report-lp2:
	$(call lp2_input,$(LP2_RESULTS)/6_final.odb,clock-report-lp2,lp2-final)
	@$(call lp2_make,clock-report,CLOCK_STAGE=6_final)

vt-share-lp2:
	$(call lp2_input,$(LP2_RESULTS)/6_final.odb,vt-share-lp2,lp2-final)
	@$(call lp2_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the final stage, the gated macro clocks
# and the held words' gates opened by scan_en
scan-sim-lp2:
	$(call lp2_input,$(LP2_RESULTS)/6_final.odb,scan-sim-lp2,lp2-final)
	@$(call lp2_make,scan-sim,SCAN_STAGE=6_final)

# Four-state reset runs on the revision's RTL and synthesized netlist
reset-x-lp2:
	$(call lp2_input,$(LP2_DIR)/synth/mbrc.v,reset-x-lp2,lp2-synth)
	$(call lp2_input,$(LP2_DIR)/design.json,reset-x-lp2,lp2-source)
	@$(MAKE) --no-print-directory reset-x SCRIPTS_OUT=$(LP2_SCRIPTS_OUT) NETLIST=$(LP2_DIR)/synth/mbrc.v \
	    RTL_FILES="$(if $(wildcard $(LP2_DIR)/design.json),$(LP2_RTL_FILES))"

# Hand-off views against the flat block that they came from
views-check-lp2:
	$(call lp2_input,$(LP2_VIEWS)/mbrc.lef,views-check-lp2,lp2-views)
	@$(call lp2_make,views-check,VIEWS_CHECK_OUT=$(LP2_SCRIPTS_OUT)/views-check)

# Worst paths by class at 1.0 ns, with the parasitics of the revision's
# sign-off run where it has run, else with wires extracted from the routing
LP2_PATH_SPEF_DIR = $(wildcard build/signoff/mbrc_lp2_fix/parasitics)
path-classes-lp2:
	$(call lp2_input,$(LP2_RESULTS)/6_final.odb,path-classes-lp2,lp2-final)
	@echo "path-classes-lp2: $(if $(LP2_PATH_SPEF_DIR),parasitics of $(LP2_PATH_SPEF_DIR),no sign-off run's parasitics in build/signoff/mbrc_lp2_fix$(comma) wires extracted from the routing)"
	@$(call lp2_make,path-classes,GRAY_STAGE=6_final PATH_SPEF_DIR=$(LP2_PATH_SPEF_DIR) \
	    PATH_REQUIRED_CLASSES="$(LP2_PATH_CLASSES)")

# The revision's Gray report as a committed deliverable
gray-report-file-lp2:
	@$(call lp2_make,gray-report-file,GRAY_STAGE=6_final GRAY_REPORT_FILE=runs/gray_report_lp2.txt \
	    GRAY_LAYOUT="the routed layout of the second low-power revision")

# Cases on a tree whose datapath gate has two held-word gates behind it:
# gate A drives its flops straight and gate B reaches them through twelve
# buffers
LP2_NESTED_CASE = $(call case_netlist,lp2_check_nested_gates.v,clock_nested_case,clock_case.sdc)
case-lp2-clock-nested-straight case-lp2-clock-nested-late case-lp2-clock-nested-count case-lp2-clock-macro-count \
case-lp2-path-classes-required case-lp2-checks-no-layout: SCRIPTS_OUT := $(LP2_SCRIPTS_OUT)/cases

case-lp2-clock-nested-straight:
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-report SCRIPTS_OUT=$(SCRIPTS_OUT)/$@ \
	    MBRC_NESTED_GATES=2 CLOCK_DESIGN="$(LP2_NESTED_CASE)",^FAIL SS core_clk: nested clock gate held_a_gate drives 4 of its 4 flop clock pins straight)

case-lp2-clock-nested-late:
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-report SCRIPTS_OUT=$(SCRIPTS_OUT)/$@ \
	    MBRC_NESTED_GATES=2 CLOCK_DESIGN="$(LP2_NESTED_CASE)",^FAIL SS core_clk: nested clock gate held_b_gate has a flop [0-9.]+ ps from the register mean)

# The same tree where four nested gates and one macro clock gate are expected
case-lp2-clock-nested-count:
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-report SCRIPTS_OUT=$(SCRIPTS_OUT)/$@ \
	    MBRC_NESTED_GATES=4 CLOCK_DESIGN="$(LP2_NESTED_CASE)",^FAIL SS 2 nested clock gates clock flops$(comma) MBRC_NESTED_GATES expects 4)

case-lp2-clock-macro-count:
	$(call expect_failure,$@,$(MAKE) --no-print-directory clock-report SCRIPTS_OUT=$(SCRIPTS_OUT)/$@ \
	    MBRC_MACRO_GATES=1 CLOCK_DESIGN="$(LP2_NESTED_CASE)",^FAIL SS 0 macro clock gates drive macro clock pins$(comma) MBRC_MACRO_GATES expects 1)

# Path classes on the same tree, which has held-word gates but no skip flags
case-lp2-path-classes-required:
	@mkdir -p $(SCRIPTS_OUT)/$@/logs
	$(call expect_failure,$@,$(PNR_SCRIPT)$(CURDIR)/scripts/path_classes.tcl REPORT_CORNER=slow \
	    REPORT_FILE=$(CURDIR)/$(SCRIPTS_OUT)/$@/path_classes.txt LOG_DIR=$(CURDIR)/$(SCRIPTS_OUT)/$@/logs \
	    RUN_LOG_NAME_STEM=path_classes $(LP2_NESTED_CASE) PATH_REQUIRED_CLASSES="held-word gate enable$(comma)skip flag",^FAIL SS path classes: required class .skip flag. has no cells in this design)

# Every check on a revision folder without a layout
case-lp2-checks-no-layout:
	$(call expect_failure,$@,$(MAKE) --no-print-directory -k $(LP2_CHECKS) LP2_DIR=$(SCRIPTS_OUT)/$@ LP2_RTL_FILES=,^path-classes-lp2: FAIL$(comma) no .*/6_final.odb \(make lp2-final\))
