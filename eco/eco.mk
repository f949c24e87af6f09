# ECO 1: band mute register on the release 1.0 layout

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/mute.patch
ECO_CONFIG := signoff/mbrc_eco1.toml
ECO_SOURCES = $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) model/mbrc_model.sv design.json $(ECO_PATCH) eco/design_copy.py

.PHONY: eco-source eco-synth eco-bench

# Patched copy of the 1.0 sources, with its own design description
eco-source:
	@$(STAMPED) $(ECO_DIR)/stamps/source 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
	    && cp -r rtl tb model design.json $(ECO_SRC)/ \
	    && patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    && eco/design_copy.py $(ECO_SRC) $(ECO_DIR)/design.json' $(ECO_SOURCES)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

# Synthesis of the patched RTL, the reference of the equivalence checks
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth STAMPS=$(ECO_DIR)/stamps \
	    RTL_FILES="$(ECO_RTL_FILES)"

# Sign-off checks of the patched copy that need only the sources
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench

ECO_RESULTS = $(FLOW_DIR)/results/asap7/mbrc/eco1
ECO_FINAL := $(ECO_DIR)/final
ECO_VIEWS := $(ECO_DIR)/views
ECO_CHAINS := $(ECO_DIR)/scan_chains.txt
ECO_LOGS = $(FLOW_DIR)/logs/asap7/mbrc/eco1

.PHONY: eco-layout eco-final

# The ECO on the routed 1.0 database: new cells and nets, placed in free
# sites beside their loads, the touched nets routed again, and the fill
eco-layout: final
	@$(STAMPED) $(ECO_DIR)/stamps/layout 'mkdir -p $(ECO_RESULTS) \
	    && cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb \
	    && cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc \
	    && $(PNR_SCRIPT)$(CURDIR)/eco/mute_eco.tcl FLOW_VARIANT=eco1 RUN_LOG_NAME_STEM=eco1_mute \
	        ECO_CHAIN_REPORT=$(CURDIR)/$(ECO_CHAINS) > $(ECO_DIR)/layout.log 2>&1' \
	    $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc eco/mute_eco.tcl
	@grep -E "^ECO:|DRT-0199" $(ECO_DIR)/layout.log | tail -n 30

# Final report, DEF and merged GDS of the ECO database
eco-final: eco-layout
	@$(STAMPED) $(ECO_DIR)/stamps/final 'cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc \
	    && cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc \
	    && $(ORFS) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds \
	    && mkdir -p $(ECO_FINAL) \
	    && cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/mbrc.def \
	    && cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/mbrc.gds' \
	    $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_start.sdc
	@ls -l $(ECO_FINAL)

.PHONY: eco-views signoff-run-eco1

# Hand-off views of the ECO database, each in a session of its own
eco-views: eco-final
	@$(STAMPED) $(ECO_DIR)/stamps/views 'rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS) \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco1 VIEW_JOB=slow CORNERS=slow VIEW_DIR=$(CURDIR)/$(ECO_VIEWS) VIEW_TARGET=eco-views RUN_LOG_NAME_STEM=views_slow \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco1 VIEW_JOB=fast CORNERS=fast VIEW_DIR=$(CURDIR)/$(ECO_VIEWS) VIEW_TARGET=eco-views RUN_LOG_NAME_STEM=views_fast \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco1 VIEW_JOB=func VIEW_DIR=$(CURDIR)/$(ECO_VIEWS) VIEW_TARGET=eco-views RUN_LOG_NAME_STEM=views_func \
	    && $(PNR_SCRIPT)$(CURDIR)/flow/views.tcl FLOW_VARIANT=eco1 VIEW_JOB=shift VIEW_DIR=$(CURDIR)/$(ECO_VIEWS) VIEW_TARGET=eco-views RUN_LOG_NAME_STEM=views_shift' \
	    $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef flow/views.tcl constraints/mbrc_func.sdc \
	    constraints/mbrc_shift.sdc constraints/mbrc_common.sdc
	@ls -l $(ECO_VIEWS)

# The sign-off command on the ECO configuration
signoff-run-eco1: eco-synth eco-final eco-views
	signoff run $(ECO_CONFIG) --out build/signoff/mbrc_eco1 | tee build/signoff-run-eco1.log
	@tail -n 1 build/signoff-run-eco1.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-eco1: not signed off"; exit 1; }

# Layout picture of the ECO database with the new cells marked
eco-image: eco-final
	$(PYTHON_EXE) eco/eco_image.py $(ECO_FINAL)/mbrc.gds $(ECO_FINAL)/mbrc.def doc/images/eco1_layout.png \
	    '^eco_mute' '^u_regs\.mute_q'
.PHONY: eco-image

# Worst setup and hold paths into the output register and through the ECO
# cells, with the parasitics of a sign-off run on the same layout; the
# variant base gives release 1.0
ECO_SPEF_DIR ?= build/signoff/mbrc_eco1/parasitics
PATHS_VARIANT ?= eco1
eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	@for corner in slow fast; do \
	    $(PNR_SCRIPT)$(CURDIR)/eco/eco_paths.tcl FLOW_VARIANT=$(PATHS_VARIANT) RUN_LOG_NAME_STEM=paths_$$corner \
	        REPORT_CORNER=$$corner REPORT_SDC=$(CURDIR)/$(SDC_FUNC) REPORT_SPEF_DIR=$(CURDIR)/$(ECO_SPEF_DIR) \
	        REPORT_FILE=$(CURDIR)/$(ECO_DIR)/paths/$(PATHS_VARIANT)_$$corner.txt > $(ECO_DIR)/paths/$(PATHS_VARIANT)_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO_DIR)/paths/$(PATHS_VARIANT)_$$corner.log; echo "eco-paths: FAIL at the $$corner corner"; exit 1; }; \
	done
	@cat $(ECO_DIR)/paths/$(PATHS_VARIANT)_slow.txt $(ECO_DIR)/paths/$(PATHS_VARIANT)_fast.txt
.PHONY: eco-paths

# The patched bench's mute run on two faulty output registers: the mute one
# cycle late, and pipe 1's two mute bits swapped
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))')
eco_bench_case = $(MAKE) --no-print-directory bench-case BENCH_CASE=$(1) BENCH_PLUSARGS=+test=mute \
    BENCH_INCLUDE="-I$(ECO_SRC)/tb -I$(ECO_SRC)/model" BENCH_FILES="$(ECO_BENCH_FILES)" \
    BENCH_DESIGN="$(patsubst $(ECO_SRC)/rtl/mbrc_output.sv,tests/cases/$(1)/mbrc_output.sv,$(ECO_RTL_FILES))"

.PHONY: case-mute-late case-mute-swapped
CHECK_CASES += case-mute-late case-mute-swapped

case-mute-late: SCRIPTS_OUT := $(BENCH_WORK)
case-mute-late: eco-source
	$(call expect_failure,case-mute-late,$(call eco_bench_case,mute_late),^ERROR: .*the first sample of its band tag after MUTE [01]{4} to [01]{4})

case-mute-swapped: SCRIPTS_OUT := $(BENCH_WORK)
case-mute-swapped: eco-source
	$(call expect_failure,case-mute-swapped,$(call eco_bench_case,mute_swapped),^ERROR: .*with MUTE 0110 fits one half)
