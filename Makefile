# Mantova-BRC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

# The 1.0 configuration builds from a copy of the sources with the repair
# patches applied, whose design description lists the copied files
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
REPAIR_PATCH := eco/repair.patch
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BASE_DIR)/design.json"))["files"]))' 2> /dev/null)
SDC_FUNC := constraints/mbrc_func.sdc
SDC_FILES := constraints/mbrc_common.sdc constraints/mbrc_func.sdc constraints/mbrc_shift.sdc
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/mbrc.v
FLOW_DIR := build/flow
FLOW_VARIANT ?= base
RESULTS = $(FLOW_DIR)/results/asap7/mbrc/$(FLOW_VARIANT)
STAMPS := build/stamps
STAMPED := scripts/run_if_changed.sh
FLOORPLAN_DEF = $(FLOW_DIR)/mbrc_floorplan.def
PLACED_DEF = $(FLOW_DIR)/mbrc_placed.def
SIGNOFF_CONFIG := signoff/mbrc_fix.toml

include tools/tools.mk

# A configuration's layout settings, as a file whose content the stages
# digest; empty for release 1.0
STAGE_SETTINGS ?=
FLOORPLAN_INPUTS = $(STAGE_SETTINGS) $(NETLIST) $(SDC_FILES) flow/config.mk flow/plan.tcl flow/die_size.tcl \
    flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_post.tcl flow/m7_bands.tcl \
    flow/routing_layers.tcl flow/write_stage_def.tcl
PLACE_INPUTS = $(FLOORPLAN_INPUTS) flow/global_place_post.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl $(RESULTS)/2_floorplan.odb
CTS_INPUTS = $(PLACE_INPUTS) constraints/mbrc_flow.sdc flow/clock_tree.tcl flow/clock_tree_post.tcl \
    flow/timing_summary.tcl $(RESULTS)/3_place.odb
ROUTE_INPUTS = $(CTS_INPUTS) flow/global_route_pre.tcl flow/global_route_post.tcl flow/route_extract.tcl $(RESULTS)/4_cts.odb
ECO_INPUTS = $(ROUTE_INPUTS) flow/eco.tcl flow/vt_recovery.tcl $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.spef
FINAL_INPUTS = $(ECO_INPUTS) $(RESULTS)/5_4_eco.odb
VIEWS_INPUTS = $(FINAL_INPUTS) flow/views.tcl constraints/mbrc_common.sdc $(RESULTS)/6_final.odb
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := build/views

.PHONY: synth floorplan place early check-floorplan test-checks case-floorplan timing-place clean-flow signoff-ci image-place ci equivalence

# Repaired copy of the 1.0 sources: the RTL repair, then its bench tests.
# No patch may apply with fuzz.
apply_patch = patch -d $(1) -p1 --no-backup-if-mismatch --forward --fuzz=0 < $(2)
BASE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    $(wildcard tb/*.svh) model/mbrc_model.sv design.json $(BASE_REPAIR_PATCHES) eco/design_copy.py
BASE_REPAIR_PATCHES ?= $(REPAIR_PATCH) eco/repair_bench_base.patch
base-source:
	@$(STAMPED) $(BASE_DIR)/stamps/source 'rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) \
	    && cp -r rtl tb model design.json $(BASE_SRC)/ \
	    $(foreach patch,$(BASE_REPAIR_PATCHES),&& $(call apply_patch,$(BASE_SRC),$(patch))) \
	    && eco/design_copy.py $(BASE_SRC) $(BASE_DIR)/design.json' $(BASE_SOURCES)
.PHONY: base-source

# Synthesis; a configuration that names its own RTL files has made them
synth: $(if $(filter command line,$(origin RTL_FILES)),,base-source)
	@mkdir -p $(SYNTH_DIR)
	@$(STAMPED) $(STAMPS)/synth '$(SYNTHESIZE)' $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# The 1.0 stages build the base variant only. A run on another variant, such
# as eco1 for the scripts on the ECO layout, stops here before any stage
# would write over that variant's results.
flow-variant-base:
	@test "$(FLOW_VARIANT)" = base \
	    || { echo "FAIL flow-variant: the 1.0 flow stages run on the base variant, not $(FLOW_VARIANT)"; exit 1; }
.PHONY: flow-variant-base

# Floorplan: die size, pins, scan swap, macros, taps and power grid
floorplan: flow-variant-base synth
	@$(STAMPED) $(STAMPS)/floorplan '$(PNR_SCRIPT)flow/die_size.tcl DIE_AREA_FILE=$(CURDIR)/$(FLOW_DIR)/die_area.mk \
	    && $(ORFS) do-yosys do-1_synth do-floorplan \
	    && $(PNR_SCRIPT)flow/write_stage_def.tcl DEF_STAGE=2_floorplan DEF_FILE=$(CURDIR)/$(FLOORPLAN_DEF)' \
	    $(FLOORPLAN_INPUTS)

# Placement through detailed placement, with the scan chains stitched
place: floorplan
	@$(STAMPED) $(STAMPS)/place '$(ORFS) do-place \
	    && $(PNR_SCRIPT)flow/write_stage_def.tcl DEF_STAGE=3_place DEF_FILE=$(CURDIR)/$(PLACED_DEF)' \
	    $(PLACE_INPUTS)

# Clock trees, then timing repair on the built trees
cts: place
	@$(STAMPED) $(STAMPS)/cts '$(ORFS) do-cts' $(CTS_INPUTS)
	@head -32 $(FLOW_DIR)/reports/asap7/mbrc/base/4_cts_timing.txt

# Global routing with repair, detailed routing, fill cells, then the
# extracted parasitics of the routed design
route: cts
	@$(STAMPED) $(STAMPS)/route '$(ORFS) do-route \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract' $(ROUTE_INPUTS)
	@grep -h "DRT-0199" $(FLOW_DIR)/logs/asap7/mbrc/base/5_2_route.log | tail -1

# Timing ECO on the routed design
eco: route
	@$(STAMPED) $(STAMPS)/eco '$(PNR_SCRIPT)$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco' $(ECO_INPUTS)
	@grep -h "DRT-0199" $(FLOW_DIR)/logs/asap7/mbrc/base/5_4_eco.log | tail -1

# Final database, DEF and merged GDS for sign-off, from the ECO's database
final: eco
	@$(STAMPED) $(STAMPS)/final 'cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb \
	    && cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc \
	    && $(ORFS) do-finish do-gds \
	    && mkdir -p $(FINAL_DIR) \
	    && cp $(RESULTS)/6_final.def $(FINAL_DIR)/mbrc.def \
	    && cp $(RESULTS)/6_final.gds $(FINAL_DIR)/mbrc.gds' $(FINAL_INPUTS)
	@ls -l $(FINAL_DIR)

# Hand-off views: abstract, Liberty at the slow and fast corners, netlist,
# parasitics and the constraints of each mode, each in a session of its own.
# VIEW_TARGET is the make target that each view names in its first line.
VIEW_TARGET ?= views
views: final
	@$(STAMPED) $(STAMPS)/views 'rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl VIEW_JOB=slow CORNERS=slow VIEW_DIR=$(CURDIR)/$(VIEWS_DIR) VIEW_TARGET=$(VIEW_TARGET) RUN_LOG_NAME_STEM=views_slow \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl VIEW_JOB=fast CORNERS=fast VIEW_DIR=$(CURDIR)/$(VIEWS_DIR) VIEW_TARGET=$(VIEW_TARGET) RUN_LOG_NAME_STEM=views_fast \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl VIEW_JOB=func VIEW_DIR=$(CURDIR)/$(VIEWS_DIR) VIEW_TARGET=$(VIEW_TARGET) RUN_LOG_NAME_STEM=views_func \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl VIEW_JOB=shift VIEW_DIR=$(CURDIR)/$(VIEWS_DIR) VIEW_TARGET=$(VIEW_TARGET) RUN_LOG_NAME_STEM=views_shift' \
	    $(VIEWS_INPUTS)
	@ls -l $(VIEWS_DIR)

# Setup and hold per clock at both corners on the final routed design, with
# the functional constraints and extracted wires
timing-route: final
	@$(PNR_SCRIPT)$(CURDIR)/flow/timing_report.tcl TIMING_STAGE=6_final TIMING_SDC=$(CURDIR)/$(SDC_FUNC) \
	    TIMING_EXTRACT=1 TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/timing_route.txt > $(FLOW_DIR)/timing_route.log 2>&1
	@cat $(FLOW_DIR)/timing_route.txt

# Timing subset of sign-off on the routed design
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff-timing

# Setup and hold per clock at both corners after placement
timing-place: place
	@$(PNR_SCRIPT)flow/timing_report.tcl TIMING_STAGE=3_place TIMING_SDC=$(CURDIR)/$(SDC_FUNC) \
	    TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/timing_place.txt > $(FLOW_DIR)/timing_place.log 2>&1
	@cat $(FLOW_DIR)/timing_place.txt

# Constraints and taps of the placed design against the sign-off limits
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# Equivalence of the placed netlist and the RTL
equivalence: place
	@$(EQUIVALENCE_CHECK)

# Floorplan and scan targets, on the floorplan and on the placed design
check-floorplan: place
	@$(call check_floorplan,CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan CHECK_CONFIG=flow/config.mk)
	@$(call check_floorplan,CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed CHECK_CONFIG=flow/config.mk)

# Every check must fail on its bad input; the summary counts the cases
CHECK_CASES = case-floorplan
test-checks:
	@mkdir -p build
	@passed=0; failed=0; \
	for case in $(CHECK_CASES); do \
	    if $(MAKE) --no-print-directory $$case; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The floorplan check must fail on a macro whose pins face west
case-floorplan:
	@mkdir -p build
	@echo "check_floorplan on tests/cases/macro_facing_west.def, which must fail"
	@if $(call check_floorplan,CHECK_DEF=tests/cases/macro_facing_west.def CHECK_STAGE=floorplan \
	        CHECK_CONFIG=flow/config.mk CHECK_ONLY=macros) > build/test_checks.log 2>&1; then \
	    cat build/test_checks.log; echo "test-checks: the bad macro passed"; exit 1; fi
	@cat build/test_checks.log
	@grep -q "^FAIL macros: .* has its pins facing east" build/test_checks.log \
	    || { echo "test-checks: failed for another reason"; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(STAMPS)/floorplan $(STAMPS)/place $(STAMPS)/cts $(STAMPS)/route \
	    $(STAMPS)/eco $(STAMPS)/final $(STAMPS)/views

# Sign-off groups that need only the sources: lock, design.json, the bench
# with its coverage and mutants
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
signoff-ci: base-source
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci

# Floorplan and scan check on the placed DEF with chain 3's scan input cut
case-floorplan-chain: place
	@mkdir -p $(SCRIPTS_OUT)
	@sed -E -f tests/cases/floorplan_chain_cut.sed $(PLACED_DEF) > $(SCRIPTS_OUT)/chain_cut.def
	$(call expect_failure,case-floorplan-chain,$(call check_floorplan,CHECK_DEF=$(SCRIPTS_OUT)/chain_cut.def \
	    CHECK_STAGE=placed CHECK_CONFIG=flow/config.mk CHECK_ONLY=chains),^FAIL chains: chain 3: 0 flops)
CHECK_CASES += case-floorplan-chain
.PHONY: case-floorplan-chain

# Floorplan check on a final DEF with a signal on M7 across band 2 and one on M8
case-floorplan-band-wire:
	$(call expect_failure,case-floorplan-band-wire,$(call check_floorplan,CHECK_DEF=tests/cases/floorplan_wires.def \
	    CHECK_STAGE=final CHECK_CONFIG=flow/config.mk CHECK_ONLY=bands),^FAIL bands: band 121.50 to 140.76 um carries no signal .*band_crossing)
case-floorplan-high-wire:
	$(call expect_failure,case-floorplan-high-wire,$(call check_floorplan,CHECK_DEF=tests/cases/floorplan_wires.def \
	    CHECK_STAGE=final CHECK_CONFIG=flow/config.mk CHECK_ONLY=layers),^FAIL layers: no signal wire above M7 .*above_m7)
CHECK_CASES += case-floorplan-band-wire case-floorplan-high-wire
.PHONY: case-floorplan-band-wire case-floorplan-high-wire

# Layout picture of the placed design
image-place: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=build/layout_placed.png \
	    openroad -no_init -exit scripts/layout_image.tcl > build/layout_image.log 2>&1

# Layout picture of the routed design, the README's picture
image-route: final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DIR)/mbrc.def IMAGE_FILE=doc/images/layout.png \
	    openroad -no_init -exit scripts/layout_image.tcl > build/layout_image_route.log 2>&1
.PHONY: image-route

# Continuous integration: every step runs, each into its own log, and the
# summary counts them. The sign-off runs and simulations that need only the
# sources go in two streams in the background, and the flow steps run in two
# streams beside them, each at the flow's pinned thread count: the 1.0 flow,
# its checks, its views and test-checks in one, the placements and early
# sign-offs of the other six configurations in the other.
#
# A stamped stage must never run in two makes at once. The patched copies
# and the grade's design description are made before the streams start, and
# each stream builds only in its own folders. test-checks, whose cases read
# the derivative's floorplan, waits until the other stream has built the
# derivative's placement, and the 1.0 early sign-off waits for the 1.0
# placement. When the derivative's placement fails, its own steps count as
# failed without running, because test-checks then builds it again, and the
# early sign-off does the same when the 1.0 placement fails.
CI_STEPS = test-checks place check-placed timing-place check-floorplan early equivalence \
    grade-check-placed grade-early compact-check-placed compact-early lp-check-placed lp-early \
    lp2-check-placed lp2-early eco-check-placed eco-early eco2-check-placed eco2-early
CI_SOURCE_STEPS = signoff-ci eco-bench grade-bench eco2-bench lp-signoff-ci lp-ports-check lp-gating-check lp2-signoff-ci lp2-ports-check lp2-gating-check
CI_SOURCE_STEPS_A = signoff-ci eco-bench grade-bench
CI_SOURCE_STEPS_B = eco2-bench lp-signoff-ci lp-ports-check lp-gating-check lp2-signoff-ci lp2-ports-check lp2-gating-check
CI_FLOW_STEPS = place check-placed timing-place check-floorplan equivalence
CI_COMPACT_STEPS = compact-check-placed compact-early
CI_GRADE_STEPS = grade-check-placed grade-early
CI_LP_STEPS = lp-check-placed lp-early lp2-check-placed lp2-early
CI_ECO_STEPS = eco-check-placed eco-early eco2-check-placed eco2-early
CI_LOGS := build/ci
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.result
	@$(MAKE) --no-print-directory base-source eco-source grade-design eco2-source lp-source lp2-source
	@run_steps() { \
	    for step in "$$@"; do \
	        start=$$SECONDS; \
	        if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=pass; else result=fail; fi; \
	        echo $$result > $(CI_LOGS)/$$step.result; \
	        echo "ci: $$step $$result in $$((SECONDS - start)) s"; \
	    done; \
	}; \
	skip_steps() { \
	    reason=$$1; shift; \
	    for step in "$$@"; do \
	        echo "ci: $$step not run, as $$reason" | tee $(CI_LOGS)/$$step.log; \
	        echo fail > $(CI_LOGS)/$$step.result; \
	    done; \
	}; \
	await() { \
	    waited=0; \
	    while [ ! -e $(CI_LOGS)/$$1.result ] && [ $$waited -lt 3600 ]; do sleep 5; waited=$$((waited + 5)); done; \
	    test -e $(CI_LOGS)/$$1.result; \
	}; \
	passed_step() { test "$$(cat $(CI_LOGS)/$$1.result 2> /dev/null)" = pass; }; \
	run_steps $(CI_SOURCE_STEPS_A) & sources=$$!; \
	run_steps $(CI_SOURCE_STEPS_B) & sources_b=$$!; \
	( run_steps $(CI_FLOW_STEPS) views; \
	  if await compact-place; then run_steps test-checks; \
	  else skip_steps "the derivative's placement never finished" test-checks; fi ) & flow=$$!; \
	run_steps compact-place; \
	if passed_step compact-place; then run_steps $(CI_COMPACT_STEPS); \
	else skip_steps "the derivative's placement failed" $(CI_COMPACT_STEPS); fi; \
	if await place && passed_step place; then run_steps early; \
	else skip_steps "the 1.0 placement failed" early; fi; \
	run_steps $(CI_GRADE_STEPS); \
	run_steps $(CI_LP_STEPS); \
	run_steps $(CI_ECO_STEPS); \
	wait $$flow || true; \
	wait $$sources || true; \
	wait $$sources_b || true; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS) $(CI_SOURCE_STEPS); do \
	    echo "=== ci step $$step"; \
	    cat $(CI_LOGS)/$$step.log 2> /dev/null || echo "ci: no log of $$step"; \
	    if passed_step $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "=== ci failures:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Project checks beyond the sign-off command
SCRIPTS_OUT := build/scripts
CHECK_CASES += case-gray-spread case-gray-missing case-clock-skew case-vt-share

.PHONY: gray-report clock-report vt-share case-gray-spread case-gray-missing case-clock-skew case-vt-share

# Latest saved stage, and the latest with a clock tree; either can be given.
# With none, the report fails for want of a database.
latest_stage = $(firstword $(foreach stage,$(1),$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))
GRAY_STAGE ?= $(call latest_stage,6_final 5_4_eco 5_route 4_cts 3_place)
CLOCK_STAGE ?= $(call latest_stage,6_final 5_4_eco 5_route 4_cts)

# A report script at the slow and the fast corner, one session each; $(1) is
# the report's name, $(2) its script and $(3) the settings naming the design
define corner_reports
	@mkdir -p $(SCRIPTS_OUT)/logs
	@rm -f $(SCRIPTS_OUT)/$(1)_slow.txt $(SCRIPTS_OUT)/$(1)_fast.txt
	@status=0; \
	for corner in slow fast; do \
	    echo "$(1): $$corner corner"; \
	    $(PNR_SCRIPT)$(CURDIR)/$(2) REPORT_CORNER=$$corner REPORT_FILE=$(CURDIR)/$(SCRIPTS_OUT)/$(1)_$$corner.txt \
	        LOG_DIR=$(CURDIR)/$(SCRIPTS_OUT)/logs RUN_LOG_NAME_STEM=$(1)_$$corner $(3) \
	        > $(SCRIPTS_OUT)/$(1)_$$corner.log 2>&1 || status=1; \
	    if [ ! -s $(SCRIPTS_OUT)/$(1)_$$corner.txt ]; then \
	        tail -n 20 $(SCRIPTS_OUT)/$(1)_$$corner.log; echo "$(1): no report at the $$corner corner"; status=1; fi; \
	done; \
	cat $(SCRIPTS_OUT)/$(1)_slow.txt $(SCRIPTS_OUT)/$(1)_fast.txt > $(SCRIPTS_OUT)/$(1).txt 2> /dev/null || true; \
	cat $(SCRIPTS_OUT)/$(1).txt; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS at both corners"
endef

# The Gray report as the committed deliverable, naming its run and commit
GRAY_RUN ?=
GRAY_REPORT_FILE ?= runs/gray_report.txt
GRAY_LAYOUT ?= the routed layout
gray-report-file: gray-report
	@test -n "$(GRAY_RUN)" || { echo "gray-report-file: name the run with GRAY_RUN"; exit 1; }
	@commit=$$(git describe --always --dirty); \
	{ echo "Gray report of Mantova-BRC, written by make gray-report-file (scripts/gray_report.tcl) on $(GRAY_LAYOUT) of commit $$commit, run $(GRAY_RUN)."; \
	    echo; cat $(SCRIPTS_OUT)/gray_report.txt; } > $(GRAY_REPORT_FILE)
	@echo "gray-report-file: wrote $(GRAY_REPORT_FILE)"
.PHONY: gray-report-file

# Worst setup and hold paths by class, in each mode at both corners, with
# the sign-off run's parasitics where one has run on this layout
PATH_SPEF_DIR ?= $(wildcard build/signoff/mbrc_fix/parasitics)
PATH_DESIGN = REPORT_STAGE=$(GRAY_STAGE) $(if $(PATH_SPEF_DIR),REPORT_SPEF_DIR=$(CURDIR)/$(PATH_SPEF_DIR))
path-classes:
	$(call corner_reports,path_classes_func,scripts/path_classes.tcl,$(PATH_DESIGN) REPORT_SDC=$(CURDIR)/$(SDC_FUNC))
	$(call corner_reports,path_classes_shift,scripts/path_classes.tcl,$(PATH_DESIGN) REPORT_SDC=$(CURDIR)/constraints/mbrc_shift.sdc)
.PHONY: path-classes

# Gray pointer buses: delay and spread to the first synchronizer stages
GRAY_DESIGN ?= REPORT_STAGE=$(GRAY_STAGE) REPORT_SDC=$(CURDIR)/$(SDC_FUNC)
gray-report:
	$(call corner_reports,gray_report,scripts/gray_report.tcl,$(GRAY_DESIGN))

# Clock trees: insertion delay, skew and the offset of axi_clk
CLOCK_DESIGN ?= REPORT_STAGE=$(CLOCK_STAGE) REPORT_SDC=$(CURDIR)/$(SDC_FUNC)
clock-report:
	$(call corner_reports,clock_report,scripts/clock_report.tcl,$(CLOCK_DESIGN))

# Writes the netlist of the saved stage $(1) to $(2), without the tap cells
define stage_netlist
	@mkdir -p $(dir $(2)) $(SCRIPTS_OUT)/logs
	@echo "Writing the netlist of '$(1)'"
	@$(PNR_SCRIPT)flow/write_stage_netlist.tcl NETLIST_STAGE=$(1) NETLIST_FILE=$(CURDIR)/$(2) \
	    LOG_DIR=$(CURDIR)/$(SCRIPTS_OUT)/logs RUN_LOG_NAME_STEM=netlist_$(notdir $(patsubst %/,%,$(dir $(2)))) \
	    > $(2).log 2>&1 || { tail -n 20 $(2).log; echo "FAIL: no netlist of '$(1)'"; exit 1; }
endef

# SLVT share of the latest stage's netlist; VT_DESIGN may name a DEF or a
# netlist instead
VT_STAGE ?= $(call latest_stage,6_final 5_4_eco 5_route 4_cts 3_place)
vt-share:
ifeq ($(VT_DESIGN),)
	$(call stage_netlist,$(VT_STAGE),$(SCRIPTS_OUT)/vt_share/mbrc.v)
	@scripts/vt_share.py $(SCRIPTS_OUT)/vt_share/mbrc.v
else
	@test -f "$(VT_DESIGN)" || { echo "vt-share: no design $(VT_DESIGN)"; exit 1; }
	@scripts/vt_share.py $(VT_DESIGN)
endif

# Runs the command $(2) on a bad input, which must fail with a line matching
# the pattern $(3); $(1) names the case and its log
define expect_failure
	@mkdir -p $(SCRIPTS_OUT)
	@echo "$(1): must fail"
	@if $(2) > $(SCRIPTS_OUT)/$(1).log 2>&1; then \
	    cat $(SCRIPTS_OUT)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
	@grep -m 1 -E '$(3)' $(SCRIPTS_OUT)/$(1).log \
	    || { tail -n 30 $(SCRIPTS_OUT)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
endef

# Settings naming a netlist of tests/cases: $(1) the netlist, $(2) its top, $(3) its constraints
case_netlist = REPORT_NETLIST=$(CURDIR)/tests/cases/$(1) REPORT_TOP=$(2) REPORT_SDC=$(CURDIR)/tests/cases/$(3)

# Gray report on a bus with one slow bit, and on a design without one bus
case-gray-spread:
	$(call expect_failure,case-gray-spread,$(MAKE) --no-print-directory gray-report SCRIPTS_OUT=$(SCRIPTS_OUT)/case-gray-spread \
	    GRAY_DESIGN="$(call case_netlist,gray_slow_bit.v,gray_case,gray_case.sdc)",^FAIL SS lane 2 write: spread [0-9.]+ ps over 200)

case-gray-missing:
	$(call expect_failure,case-gray-missing,$(MAKE) --no-print-directory gray-report SCRIPTS_OUT=$(SCRIPTS_OUT)/case-gray-missing \
	    GRAY_DESIGN="$(call case_netlist,gray_missing_bus.v,gray_case,gray_case.sdc)",^FAIL SS lane 3 read: no six-bit synchronizer from core_clk to rx_clk3)

# Clock report on a tree with a late branch on rx_clk2
case-clock-skew:
	$(call expect_failure,case-clock-skew,$(MAKE) --no-print-directory clock-report SCRIPTS_OUT=$(SCRIPTS_OUT)/case-clock-skew \
	    CLOCK_DESIGN="$(call case_netlist,clock_late_branch.v,clock_case,clock_case.sdc)",^FAIL SS rx_clk2: setup skew [0-9.]+ ps over 80)

# SLVT share of cells that are 40% SLVT once the taps and fillers are left out
case-vt-share:
	$(call expect_failure,case-vt-share,scripts/vt_share.py tests/cases/vt_share_slvt_heavy.def,^FAIL vt-share: SLVT is 40.0% of the standard cells)

# Models of the kit's cells, read where they lie. The kit gives Verilog for
# its RVT cells only, so a netlist is simulated from a copy in which every
# cell is its RVT twin, of the same function.
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS = sim/fakeregfile_32x46.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv
rvt_copy = sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(1) > $(2)

.PHONY: scan-sim scan-bench reset-x reset-bench case-scan-chain case-reset-x
CHECK_CASES += case-scan-chain case-reset-x

# Scan shift through every chain of the latest stage's netlist
SCAN_STAGE ?= $(call latest_stage,6_final 5_4_eco 5_route 4_cts 3_place)
scan-sim:
	$(call stage_netlist,$(SCAN_STAGE),$(SCRIPTS_OUT)/scan/mbrc.v)
	@$(MAKE) --no-print-directory scan-bench SCAN_NETLIST=$(SCRIPTS_OUT)/scan/mbrc.v

# The scan bench on SCAN_NETLIST, with the chain lengths that the stitching
# wrote into SCAN_CHAINS
SCAN_CHAINS ?= $(FLOW_DIR)/logs/asap7/mbrc/base/3_3_place_gp.log
SCAN_OUT ?= $(SCRIPTS_OUT)/scan
scan-bench:
	@mkdir -p $(SCAN_OUT)
	@test -f "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL, no netlist '$(SCAN_NETLIST)'"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "scan-sim: FAIL, no chain report '$(SCAN_CHAINS)'"; exit 1; }
	@lengths=$$(sed -nE 's/^Scan chain ([0-9]+): ([0-9]+) flops$$/+length\1=\2/p' $(SCAN_CHAINS)); \
	echo "scan-sim: chains of $(SCAN_CHAINS):" $$lengths; \
	if [ $$(echo $$lengths | wc -w) -ne 13 ]; then echo "scan-sim: FAIL, 13 chain lengths expected"; exit 1; fi; \
	$(call rvt_copy,$(SCAN_NETLIST),$(SCAN_OUT)/netlist_rvt.v); \
	printf '%s\n' $(KIT_MODELS) $(MACRO_MODELS) $(SCAN_OUT)/netlist_rvt.v tests/scan/scan_tb.sv > $(SCAN_OUT)/files.f; \
	if $(call SIMULATE_NETLIST,$(SCAN_OUT)/files.f,scan_tb,$$lengths) > $(SCAN_OUT)/scan.log 2>&1; \
	then status=0; else status=1; fi; \
	cat $(SCAN_OUT)/scan.log; \
	if [ $$status -ne 0 ] || ! grep -q "^scan: PASS" $(SCAN_OUT)/scan.log; then echo "scan-sim: FAIL"; exit 1; fi

# Four-state reset runs on the RTL and on the synthesized netlist
reset-x: $(if $(filter command line,$(origin RTL_FILES)),,base-source)
	@$(MAKE) --no-print-directory reset-bench RESET_RUN=rtl RESET_SIMULATE=SIMULATE \
	    RESET_FILES="$(RTL_FILES) $(shell cat sim/files.f)"
	@test -f $(NETLIST) || { echo "reset-x: FAIL, no synthesized netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(SCRIPTS_OUT)/reset_x
	@$(call rvt_copy,$(NETLIST),$(SCRIPTS_OUT)/reset_x/netlist_rvt.v)
	@$(MAKE) --no-print-directory reset-bench RESET_RUN=netlist RESET_SIMULATE=SIMULATE_NETLIST \
	    RESET_FILES="$(KIT_MODELS) $(MACRO_MODELS) $(SCRIPTS_OUT)/reset_x/netlist_rvt.v"

# The reset bench on RESET_FILES by the simulator call RESET_SIMULATE;
# RESET_RUN names the run
RESET_OUT ?= $(SCRIPTS_OUT)/reset_x
reset-bench:
	@mkdir -p $(RESET_OUT)
	@echo "reset-x: $(RESET_RUN)"
	@printf '%s\n' $(RESET_FILES) tests/reset_x/reset_x_tb.sv > $(RESET_OUT)/$(RESET_RUN).f
	@if $(call $(RESET_SIMULATE),$(RESET_OUT)/$(RESET_RUN).f,reset_x_tb,$(RESET_PLUSARGS)) > $(RESET_OUT)/$(RESET_RUN).log 2>&1; \
	then status=0; else status=1; fi; \
	cat $(RESET_OUT)/$(RESET_RUN).log; \
	if [ $$status -ne 0 ] || ! grep -q "^reset_x: PASS" $(RESET_OUT)/$(RESET_RUN).log; then \
	    echo "reset-x: FAIL on the $(RESET_RUN)"; exit 1; fi

# Scan bench on a netlist whose chain 5 skips a flop that the report counts
case-scan-chain:
	$(call expect_failure,case-scan-chain,$(MAKE) --no-print-directory scan-bench SCAN_OUT=$(SCRIPTS_OUT)/case-scan-chain \
	    SCAN_NETLIST=tests/cases/scan_skipped_flop.v SCAN_CHAINS=tests/cases/scan_skipped_flop_chains.txt,scan chain 5: 3 flops.* [1-9][0-9]* wrong)

# Reset bench on a top level whose write response valid has no reset
case-reset-x:
	$(call expect_failure,case-reset-x,$(MAKE) --no-print-directory reset-bench RESET_OUT=$(SCRIPTS_OUT)/case-reset-x \
	    RESET_RUN=rtl RESET_SIMULATE=SIMULATE RESET_FILES=tests/cases/reset_x_unreset_bvalid.sv,reset_x: s_axi_bvalid is x)

# Whole sign-off of the seven repaired configurations: build 1.0's function
# to GDS and the hand-off views, run the sign-off command and the own scripts
# for what it doesn't measure, then do the same for 1.1's function, the
# 1.1 GHz grade, the compact derivative, the derivative with the trigger
# mask and the two low-power revisions, each laid out anew. The derivatives
# and the revisions build in a second stream beside 1.0, 1.1 and the grade,
# each stream at the flow's pinned 8 threads, after the patched copies are
# made once, so that no two steps write one stage. The sign-off command runs
# for one configuration at a time, under a lock, and the derivative's and
# the revisions' wait for 1.1's final DEF, which their frozen checks read.
# Every step runs; the summary counts the steps of each configuration and
# the target fails on any miss.
# SIGNOFF_FLAGS are added to each configuration's sign-off run, such as
# --record, which writes the figures of a first run into runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff-run check-floorplan gray-report clock-report vt-share scan-sim reset-x views-check
SIGNOFF_ECO_STEPS = eco-synth eco-final eco-views signoff-run-eco1 $(ECO_CHECKS)
SIGNOFF_GRADE_STEPS = grade-synth grade-final grade-views signoff-run-grade $(GRADE_CHECKS)
SIGNOFF_COMPACT_STEPS = compact-synth compact-final compact-views signoff-run-compact $(COMPACT_CHECKS)
SIGNOFF_ECO2_STEPS = eco2-synth eco2-final eco2-views signoff-run-eco2 $(ECO2_CHECKS)
SIGNOFF_LP_STEPS = lp-synth lp-final lp-views signoff-run-lp $(LP_CHECKS) lp-ports-check lp-gating-check
SIGNOFF_LP2_STEPS = lp2-synth lp2-final lp2-views signoff-run-lp2 $(LP2_CHECKS) lp2-ports-check lp2-gating-check
SIGNOFF_LOGS := build/signoff-logs
signoff-run: final views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_fix | tee build/signoff-run.log
	@tail -n 1 build/signoff-run.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run: not signed off"; exit 1; }

# Runs the steps of each configuration named in $(1), one after another, and
# writes a line per step and per configuration into $(2)
define signoff_stream
	for configuration in $(1); do \
	    case $$configuration in \
	        1.0) steps="$(SIGNOFF_STEPS)";; \
	        eco1) steps="$(SIGNOFF_ECO_STEPS)";; \
	        1100mhz) steps="$(SIGNOFF_GRADE_STEPS)";; \
	        compact) steps="$(SIGNOFF_COMPACT_STEPS)";; \
	        eco2) steps="$(SIGNOFF_ECO2_STEPS)";; \
	        lp) steps="$(SIGNOFF_LP_STEPS)";; \
	        lp2) steps="$(SIGNOFF_LP2_STEPS)";; \
	    esac; \
	    for step in $$steps; do \
	        echo "=== signoff $$configuration step $$step"; \
	        lock=""; case $$step in signoff-run*) lock="flock $(SIGNOFF_LOGS)/signoff.lock";; esac; \
	        case $$step in signoff-run-compact|signoff-run-lp|signoff-run-lp2) waited=0; \
	            while ! grep -q "^step eco1 eco-final " $(SIGNOFF_LOGS)/steps.txt 2> /dev/null && [ $$waited -lt 14400 ]; do \
	                sleep 10; waited=$$((waited + 10)); done;; \
	        esac; \
	        if $$lock $(MAKE) --no-print-directory $$step; then echo "step $$configuration $$step pass" >> $(2); \
	        else echo "step $$configuration $$step fail" >> $(2); fi; \
	    done; \
	done
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*
	@$(MAKE) --no-print-directory base-source eco-source eco2-source grade-design lp-source lp2-source
	@( $(call signoff_stream,compact eco2 lp lp2,$(SIGNOFF_LOGS)/compact_steps.txt) ) > $(SIGNOFF_LOGS)/compact.log 2>&1 & \
	compact_job=$$!; \
	$(call signoff_stream,1.0 eco1 1100mhz,$(SIGNOFF_LOGS)/steps.txt); \
	wait $$compact_job; \
	echo "=== signoff: the compact derivative, its fix and the low-power revisions, from $(SIGNOFF_LOGS)/compact.log"; \
	cat $(SIGNOFF_LOGS)/compact.log; \
	cat $(SIGNOFF_LOGS)/compact_steps.txt >> $(SIGNOFF_LOGS)/steps.txt 2> /dev/null || true; \
	$(MAKE) --no-print-directory signoff-summary

# Counts the steps of each configuration that make signoff wrote, and fails
# unless every step ran and passed
signoff-summary:
	@test -f $(SIGNOFF_LOGS)/steps.txt || { echo "signoff: FAIL, no $(SIGNOFF_LOGS)/steps.txt"; exit 1; }
	@passed=0; failed=0; \
	for configuration in 1.0 eco1 1100mhz compact eco2 lp lp2; do \
	    step_passed=$$(grep -c "^step $$configuration .* pass$$" $(SIGNOFF_LOGS)/steps.txt || true); \
	    step_failed=$$(grep -c "^step $$configuration .* fail$$" $(SIGNOFF_LOGS)/steps.txt || true); \
	    echo "=== signoff $$configuration: $$step_passed passed, $$step_failed failed"; \
	    passed=$$((passed + step_passed)); failed=$$((failed + step_failed)); \
	done; \
	failures=$$(sed -n 's/^step \S* \(\S*\) fail$$/\1/p' $(SIGNOFF_LOGS)/steps.txt | tr '\n' ' '); \
	echo "=== signoff failures: $${failures:-none}"; \
	echo "$$passed passed, $$failed failed"; \
	expected=$$(echo $(SIGNOFF_STEPS) $(SIGNOFF_ECO_STEPS) $(SIGNOFF_GRADE_STEPS) $(SIGNOFF_COMPACT_STEPS) $(SIGNOFF_ECO2_STEPS) $(SIGNOFF_LP_STEPS) \
	    $(SIGNOFF_LP2_STEPS) | wc -w); \
	if [ $$((passed + failed)) -ne $$expected ]; then echo "signoff: FAIL, $$((passed + failed)) of $$expected steps ran"; exit 1; fi; \
	test $$failed -eq 0
.PHONY: signoff signoff-run signoff-summary

# Placed design gate: constraints that match nothing, unconstrained
# endpoints, illegal placement of cells or macros, unconnected supplies
GATE_SDC ?= $(CURDIR)/$(SDC_FUNC)
check-placed: place
	@$(PNR_SCRIPT)$(CURDIR)/flow/check_placed.tcl GATE_STAGE=3_place GATE_SDC=$(GATE_SDC) \
	    RUN_LOG_NAME_STEM=check_placed > $(FLOW_DIR)/check_placed.log 2>&1 \
	    || { grep -E "^(FAIL|unmatched|Error)" $(FLOW_DIR)/check_placed.log; tail -n 5 $(FLOW_DIR)/check_placed.log; exit 1; }
	@grep -E "^(PASS|Unconstrained)" $(FLOW_DIR)/check_placed.log
.PHONY: check-placed

# The placed gate must fail on constraints that name nothing and on an
# unclocked domain
case-placed-unmatched: place
	$(call expect_failure,case-placed-unmatched,$(MAKE) --no-print-directory check-placed \
	    GATE_SDC=$(CURDIR)/tests/cases/gate_unmatched.sdc,^FAIL placed gate: 2 constraint names match nothing)
case-placed-unclocked: place
	$(call expect_failure,case-placed-unclocked,$(MAKE) --no-print-directory check-placed \
	    GATE_SDC=$(CURDIR)/tests/cases/gate_unclocked.sdc,^FAIL placed gate: [0-9]+ warnings of unconstrained endpoints or unclocked registers)
CHECK_CASES += case-placed-unmatched case-placed-unclocked
.PHONY: case-placed-unmatched case-placed-unclocked

include tests/bench_cases.mk
include tests/repair/repair_cases.mk
include scripts/views_check.mk
include eco/eco_checks.mk
include eco/eco.mk
include eco/trig_mask.mk
include eco/trig_mask_checks.mk
include grade/grade_checks.mk
include grade/grade.mk
include compact/compact_checks.mk
include compact/spares.mk
include compact/compact.mk
include lp/lp.mk
include lp/lp_checks.mk
include lp/lp_tests.mk
include lp2/lp2.mk
include lp2/lp2_checks.mk
include lp2/lp2_tests.mk
