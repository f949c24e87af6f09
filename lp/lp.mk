# Low-power revision: release 1.1's function with gated macro clocks and the
# repair, laid out anew in 1.1's outline, pins, pin order and M7 bands

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := eco/low_power.patch
LP_CONFIG := signoff/mbrc_lp_fix.toml
LP_FLOW = $(LP_DIR)/flow
LP_RESULTS = $(LP_FLOW)/results/asap7/mbrc/base
LP_FINAL = $(LP_FLOW)/final
LP_VIEWS := $(LP_DIR)/views
LP_SCRIPTS_OUT := $(LP_DIR)/scripts
LP_SOURCES = $(ECO_SOURCES) $(LP_PATCH)

# The revision's layout settings; unset, the 1.0 scripts build 1.0 to 1.4
# as they were. MBRC_MACRO_GATES is the number of clock gates that drive
# macro clock pins alone (the four register files' read clocks and the four
# delay RAMs), which the clock tree script must find.
LP_SETTINGS := MBRC_MACRO_GATES=8

.PHONY: lp-source lp-synth lp-place lp-final lp-views lp-bench lp-early lp-timing-place \
    lp-check-placed signoff-run-lp lp-image

# Patched copy of the 1.0 sources: the mute patch, the revision's, then the
# repair and its bench tests
lp-source:
	@$(STAMPED) $(LP_DIR)/stamps/source 'rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) \
	    && cp -r rtl tb model design.json $(LP_SRC)/ \
	    && patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    && patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward < $(LP_PATCH) \
	    $(foreach patch,$(ECO_REPAIR_PATCHES),&& $(call apply_patch,$(LP_SRC),$(patch))) \
	    && eco/design_copy.py $(LP_SRC) $(LP_DIR)/design.json' $(LP_SOURCES)

LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DIR)/design.json"))["files"]))')

# Runs the 1.0 target $(1) with the settings $(2) on the revision: its own
# synthesis, flow, stamps, views and script folders, the patched RTL and
# the revision's layout settings, at 1.0's clocks and outline
lp_make = $(MAKE) --no-print-directory $(1) FLOW_DIR=$(LP_FLOW) SYNTH_DIR=$(LP_DIR)/synth \
    STAMPS=$(LP_DIR)/stamps VIEWS_DIR=$(LP_VIEWS) SCRIPTS_OUT=$(LP_SCRIPTS_OUT) \
    EQ_DIR=$(EQ_DIR)_lp SIGNOFF_CONFIG=$(LP_CONFIG) RTL_FILES="$(LP_RTL_FILES)" $(LP_SETTINGS) $(2)

# Synthesis of the patched RTL
lp-synth: lp-source
	@$(call lp_make,synth)

# The flow stages, each as for release 1.0
lp-place: lp-synth
	@$(call lp_make,place)

lp-final: lp-synth
	@$(call lp_make,final)

lp-views: lp-synth
	@$(call lp_make,views,VIEW_TARGET=lp-views)

# Placed timing, the placed design gate and the early sign-off
lp-timing-place: lp-synth
	@$(call lp_make,timing-place)

lp-check-placed: lp-synth
	@$(call lp_make,check-placed)

lp-early: lp-synth
	@$(call lp_make,place)
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/mbrc_placed.def --out build/signoff-early-lp

# Sign-off checks of the patched copy that need only the sources
lp-bench: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench --out build/signoff-lp-bench

lp-signoff-ci: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-lp-ci
.PHONY: lp-signoff-ci

# The sign-off command on the revision
signoff-run-lp: lp-synth lp-final lp-views
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_lp_fix | tee build/signoff-run-lp.log
	@tail -n 1 build/signoff-run-lp.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-lp: not signed off"; exit 1; }

# Layout picture of the revision
lp-image: lp-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LP_FINAL)/mbrc.def IMAGE_FILE=doc/images/layout_lp.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(LP_DIR)/layout_image.log 2>&1

# Power of a signed-off layout by unit and class, from a sign-off run's
# power report: POWER_SIGNOFF the run's folder, POWER_DEF its layout
SPEC_MACRO_MW := fakeram7_128x64=3.0,fakeram7_64x256=6.0,fakeregfile_32x46=1.5
POWER_SIGNOFF ?= build/signoff/mbrc_lp_fix
POWER_DEF ?= $(LP_FINAL)/mbrc.def
POWER_OUT ?= $(LP_SCRIPTS_OUT)/power_breakdown.txt
power-breakdown:
	@mkdir -p $(dir $(POWER_OUT))
	@scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_DEF) $(SPEC_MACRO_MW) $(POWER_OUT)

# Release 1.1's power by unit and class: the sign-off power check on its
# layout in a folder of its own, then the breakdown
power-breakdown-eco1: eco-final
	signoff run $(ECO_CONFIG) --only power --out build/signoff-eco1-power
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=build/signoff-eco1-power \
	    POWER_DEF=$(ECO_FINAL)/mbrc.def POWER_OUT=build/scripts/power_breakdown_eco1.txt

# The breakdown as a committed record, naming its run and commit
POWER_RUN ?=
POWER_LAYOUT ?= the low-power revision's routed layout
POWER_REPORT_FILE ?= runs/power_lp.txt
power-report-file:
	@test -n "$(POWER_RUN)" || { echo "power-report-file: name the run with POWER_RUN"; exit 1; }
	@test -s $(POWER_OUT) || { echo "power-report-file: no $(POWER_OUT)"; exit 1; }
	@{ echo "Power by unit and class of Mantova-BRC, written by make power-report-file (scripts/power_breakdown.py)"; \
	    echo "on $(POWER_LAYOUT) at commit $$(git describe --always --dirty), run $(POWER_RUN)."; \
	    echo; cat $(POWER_OUT); } > $(POWER_REPORT_FILE)
	@echo "power-report-file: wrote $(POWER_REPORT_FILE)"

# The breakdown must fail on a report line that it cannot read
case-power-breakdown:
	$(call expect_failure,case-power-breakdown,scripts/power_breakdown.py tests/cases/power_unparsed \
	    tests/cases/floorplan_wires.def $(SPEC_MACRO_MW) $(SCRIPTS_OUT)/case_power_breakdown.txt,^FAIL power-breakdown: unparsed line)
CHECK_CASES += case-power-breakdown
.PHONY: power-breakdown power-breakdown-eco1 power-report-file case-power-breakdown
