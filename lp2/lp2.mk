# Second low-power revision: release 1.1's function with held coefficient
# words, reused delay-RAM words and the repair, laid out anew in 1.1's slot

LP2_DIR := build/lp2
LP2_SRC := $(LP2_DIR)/src
LP2_PATCH := eco/low_power_2.patch
LP2_CONFIG := signoff/mbrc_lp2_fix.toml
LP2_FLOW = $(LP2_DIR)/flow
LP2_FINAL = $(LP2_FLOW)/final
LP2_VIEWS := $(LP2_DIR)/views
LP2_SCRIPTS_OUT := $(LP2_DIR)/scripts
LP2_REPAIR_PATCH := eco/repair_lp2.patch
LP2_SOURCES = $(LP_SOURCES) $(LP2_PATCH) $(LP2_REPAIR_PATCH)

# The revision's layout settings; unset, the 1.0 scripts build 1.0 to 1.5
# as they were. MBRC_MACRO_GATES is the number of gated macro clocks,
# CORE_ROWS keeps release 1.0's outline, which the larger netlist would
# otherwise grow, and MBRC_VT_RECOVERY (ps of setup slack kept) turns on
# the threshold recovery at the end of the ECO stage. The held words' clock
# gates sit beside the datapath gates on the core clock, so no gate is
# nested and MBRC_NESTED_GATES stays unset. The settings are written to a
# file that the stages digest, so that a change of settings redoes them.
LP2_SETTINGS ?= MBRC_MACRO_GATES=10 CORE_ROWS=428 MBRC_VT_RECOVERY=15
LP2_SETTINGS_FILE = $(LP2_DIR)/settings.txt

.PHONY: lp2-source lp2-synth lp2-place lp2-final lp2-views lp2-bench lp2-signoff-ci lp2-early \
    lp2-timing-place lp2-check-placed signoff-run-lp2

# Patched copy of the 1.0 sources: the mute patch, the first revision's, this
# one's, then the repair, its bench tests and the repair's read skip in this
# revision's delay line
lp2-source:
	@$(STAMPED) $(LP2_DIR)/stamps/source 'rm -rf $(LP2_SRC) && mkdir -p $(LP2_SRC) \
	    && cp -r rtl tb model design.json $(LP2_SRC)/ \
	    && patch -d $(LP2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    && patch -d $(LP2_SRC) -p1 --no-backup-if-mismatch --forward < $(LP_PATCH) \
	    && patch -d $(LP2_SRC) -p1 --no-backup-if-mismatch --forward < $(LP2_PATCH) \
	    $(foreach patch,$(ECO_REPAIR_PATCHES) $(LP2_REPAIR_PATCH),&& $(call apply_patch,$(LP2_SRC),$(patch))) \
	    && eco/design_copy.py $(LP2_SRC) $(LP2_DIR)/design.json' $(LP2_SOURCES)

LP2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP2_DIR)/design.json"))["files"]))')

# Runs the 1.0 target $(1) with the settings $(2) on the revision
lp2_make = mkdir -p $(LP2_DIR) && { echo '$(LP2_SETTINGS)' | cmp -s - $(LP2_SETTINGS_FILE) \
    || echo '$(LP2_SETTINGS)' > $(LP2_SETTINGS_FILE); } \
    && $(MAKE) --no-print-directory $(1) STAGE_SETTINGS=$(LP2_SETTINGS_FILE) FLOW_DIR=$(LP2_FLOW) SYNTH_DIR=$(LP2_DIR)/synth \
    STAMPS=$(LP2_DIR)/stamps VIEWS_DIR=$(LP2_VIEWS) SCRIPTS_OUT=$(LP2_SCRIPTS_OUT) \
    EQ_DIR=$(EQ_DIR)_lp2 SIGNOFF_CONFIG=$(LP2_CONFIG) RTL_FILES="$(LP2_RTL_FILES)" $(LP2_SETTINGS) $(2)

lp2-synth: lp2-source
	@$(call lp2_make,synth)

lp2-place: lp2-synth
	@$(call lp2_make,place)

lp2-final: lp2-synth
	@$(call lp2_make,final)

lp2-views: lp2-synth
	@$(call lp2_make,views,VIEW_TARGET=lp2-views)

lp2-timing-place: lp2-synth
	@$(call lp2_make,timing-place)

lp2-check-placed: lp2-synth
	@$(call lp2_make,check-placed)

lp2-early: lp2-synth
	@$(call lp2_make,place)
	signoff run $(LP2_CONFIG) --early $(LP2_FLOW)/mbrc_placed.def --out build/signoff-early-lp2

# Sign-off checks of the patched copy that need only the sources
lp2-bench: lp2-source
	signoff run $(LP2_CONFIG) --only lock,design,bench --out build/signoff-lp2-bench

lp2-signoff-ci: lp2-source
	signoff run $(LP2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-lp2-ci

# The sign-off command on the revision
signoff-run-lp2: lp2-synth lp2-final lp2-views
	signoff run $(LP2_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_lp2_fix | tee build/signoff-run-lp2.log
	@if tail -n 1 build/signoff-run-lp2.log | grep -q '^SIGNOFF PASS'; then exit 0; fi; \
	if tail -n 1 build/signoff-run-lp2.log | grep -q '^SIGNOFF OPEN'; then \
	    echo "signoff-run-lp2: OPEN, not signed off: every failure is on signoff/pending, which lists"; \
	    grep '^mbrc_lp2_fix:' signoff/pending; exit 0; fi; \
	echo "signoff-run-lp2: not signed off"; exit 1

# Layout picture of the revision
lp2-image: lp2-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LP2_FINAL)/mbrc.def IMAGE_FILE=doc/images/layout_lp2.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(LP2_DIR)/layout_image.log 2>&1
.PHONY: lp2-image

# Power over the locked streaming window on release 1.1's and release 1.5's
# layouts: the sign-off power check with the build named by the
# configuration's variables, then the breakdown by class, unit and function
power-stream-eco1: eco-source eco-final
	signoff run $(LP2_CONFIG) --only power -D source=$(ECO_DIR) -D layout=$(ECO_FINAL) \
	    --out build/signoff-stream-eco1
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=build/signoff-stream-eco1 \
	    POWER_DEF=$(ECO_FINAL)/mbrc.def POWER_OUT=$(LP2_SCRIPTS_OUT)/power_stream_eco1.txt

power-stream-lp: lp-source lp-final
	signoff run $(LP2_CONFIG) --only power -D source=$(LP_DIR) -D layout=$(LP_FINAL) \
	    --out build/signoff-stream-lp
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=build/signoff-stream-lp \
	    POWER_DEF=$(LP_FINAL)/mbrc.def POWER_OUT=$(LP2_SCRIPTS_OUT)/power_stream_lp.txt

.PHONY: power-stream-eco1 power-stream-lp

# The breakdown must fail when a pipe flop has no function of its own
case-power-pipe-functions:
	$(call expect_failure,case-power-pipe-functions,scripts/power_breakdown.py tests/cases/power_pipe_unnamed \
	    tests/cases/power_pipe_unnamed.def $(SPEC_MACRO_MW) $(SCRIPTS_OUT)/case_power_pipe_functions.txt,^FAIL power-breakdown: pair pipe functions add to)
CHECK_CASES += case-power-pipe-functions
.PHONY: case-power-pipe-functions

# Power of the revision over the whole workload run, as release 1.5 was
# measured: the revision's configuration with release 1.5's limits, whose
# power figure takes the activity of the whole run
LP2_WHOLE_CONFIG = $(LP2_DIR)/whole_run.toml
power-whole-lp2: lp2-final
	sed 's#^include = "signoff/mbrc_lp2_fix.limits.toml"#include = "signoff/mbrc_lp_fix.limits.toml"#' $(LP2_CONFIG) > $(LP2_WHOLE_CONFIG)
	@grep -q '^include = "signoff/mbrc_lp_fix.limits.toml"' $(LP2_WHOLE_CONFIG) \
	    || { echo "power-whole-lp2: FAIL, $(LP2_CONFIG) names no limits to replace"; exit 1; }
	signoff run $(LP2_WHOLE_CONFIG) --only power -D source=$(LP2_DIR) -D layout=$(LP2_FINAL) --out build/signoff-whole-lp2
.PHONY: power-whole-lp2
