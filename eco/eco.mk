# Release 1.1's function, the band mute register, with the repair, laid out
# anew with the 1.0 settings

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/mute.patch
ECO_CONFIG := signoff/mbrc_eco1_fix.toml
ECO_REPAIR_PATCHES ?= $(REPAIR_PATCH) eco/repair_bench.patch
ECO_SOURCES = $(FROZEN_RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) model/mbrc_model.sv design.json $(ECO_PATCH) \
    $(ECO_REPAIR_PATCHES) eco/design_copy.py

.PHONY: eco-source eco-synth eco-bench

# Patched copy of the 1.0 sources, with its own design description: the
# mute patch, then the repair and its bench tests
eco-source:
	@$(STAMPED) $(ECO_DIR)/stamps/source 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
	    && cp -r rtl tb model design.json $(ECO_SRC)/ \
	    && patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    $(foreach patch,$(ECO_REPAIR_PATCHES),&& $(call apply_patch,$(ECO_SRC),$(patch))) \
	    && eco/design_copy.py $(ECO_SRC) $(ECO_DIR)/design.json' $(ECO_SOURCES)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

# Synthesis of the patched RTL, the reference of the equivalence checks
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth STAMPS=$(ECO_DIR)/stamps \
	    RTL_FILES="$(ECO_RTL_FILES)"

# Sign-off checks of the patched copy that need only the sources
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench

ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/mbrc/base
ECO_FINAL = $(ECO_FLOW)/final
ECO_VIEWS := $(ECO_DIR)/views
ECO_SCRIPTS_OUT = $(ECO_DIR)/scripts

# Runs the 1.0 target $(1) with the settings $(2) on the 1.1 configuration:
# its own synthesis, flow, stamps, views and script folders and the patched RTL
eco_make = $(MAKE) --no-print-directory $(1) FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_DIR)/synth \
    STAMPS=$(ECO_DIR)/stamps VIEWS_DIR=$(ECO_VIEWS) SCRIPTS_OUT=$(ECO_SCRIPTS_OUT) \
    EQ_DIR=$(EQ_DIR)_eco1 SIGNOFF_CONFIG=$(ECO_CONFIG) RTL_FILES="$(ECO_RTL_FILES)" $(2)

.PHONY: eco-place eco-final eco-views eco-check-placed eco-early signoff-run-eco1 eco-image

eco-place: eco-source
	@$(call eco_make,place)

eco-final: eco-source
	@$(call eco_make,final)

eco-views: eco-source
	@$(call eco_make,views,VIEW_TARGET=eco-views)

eco-check-placed: eco-source
	@$(call eco_make,check-placed)

eco-early: eco-source
	@$(call eco_make,place)
	signoff run $(ECO_CONFIG) --early $(ECO_FLOW)/mbrc_placed.def --out build/signoff-early-eco1

# The sign-off command on the 1.1 configuration
signoff-run-eco1: eco-synth eco-final eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_eco1_fix | tee build/signoff-run-eco1.log
	@tail -n 1 build/signoff-run-eco1.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-eco1: not signed off"; exit 1; }

# Layout picture of the 1.1 configuration
eco-image: eco-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_FINAL)/mbrc.def IMAGE_FILE=doc/images/layout_eco1.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(ECO_DIR)/layout_image.log 2>&1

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
