# 1.1 GHz grade: release 1.1's RTL with the repair, laid out anew at 0.909 ns

GRADE_DIR := build/g1100
GRADE_CONFIG := signoff/mbrc_1100mhz_fix.toml
GRADE_FLOW = $(GRADE_DIR)/flow
GRADE_RESULTS = $(GRADE_FLOW)/results/asap7/mbrc/base
GRADE_FINAL = $(GRADE_FLOW)/final
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_SCRIPTS_OUT := $(GRADE_DIR)/scripts

# core_clk period in ps; axi_clk and the lane clocks follow in the constraints
GRADE_PERIOD := 909

# The outline of releases 1.0 and 1.1: 428 rows, 173.34 x 115.56 um
GRADE_ROWS := 428

# Runs the 1.0 target $(1) with the settings $(2) on the grade: its own
# synthesis, flow, stamps, views and script folders, the patched RTL, the
# faster clocks and the fixed outline
grade_make = $(MAKE) --no-print-directory $(1) FLOW_DIR=$(GRADE_FLOW) SYNTH_DIR=$(GRADE_DIR)/synth \
    STAMPS=$(GRADE_DIR)/stamps VIEWS_DIR=$(GRADE_VIEWS) SCRIPTS_OUT=$(GRADE_SCRIPTS_OUT) \
    EQ_DIR=$(EQ_DIR)_g1100 SIGNOFF_CONFIG=$(GRADE_CONFIG) RTL_FILES="$(ECO_RTL_FILES)" \
    MBRC_CORE_PERIOD=$(GRADE_PERIOD) CORE_ROWS=$(GRADE_ROWS) $(2)

.PHONY: grade-design grade-synth grade-place grade-final grade-views grade-bench grade-early \
    grade-timing-place grade-check-placed signoff-run-grade

# The grade's design description: the patched copy's, with the faster clocks
grade-design: eco-source
	@mkdir -p $(GRADE_DIR)
	@$(STAMPED) $(GRADE_DIR)/stamps/design 'grade/design_grade.py $(ECO_DIR)/design.json $(GRADE_DIR)/design.json 0.909' \
	    $(ECO_DIR)/design.json grade/design_grade.py

# Synthesis of the patched RTL at the grade's clocks
grade-synth: grade-design
	@$(call grade_make,synth)

# The flow stages, each as for release 1.0
grade-place: grade-synth
	@$(call grade_make,place)

grade-final: grade-synth
	@$(call grade_make,final)

grade-views: grade-synth
	@$(call grade_make,views,VIEW_TARGET=grade-views)

# Placed timing, the placed design gate and the early sign-off of the grade
grade-timing-place: grade-synth
	@$(call grade_make,timing-place)

grade-check-placed: grade-synth
	@$(call grade_make,check-placed)

grade-early: grade-synth
	@$(call grade_make,place)
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/mbrc_placed.def --out build/signoff-early-g1100

# Sign-off checks of the grade that need only the sources. The bench runs
# at 0.908 ns (lanes 3.632 ns), the design description's bench period,
# because it draws clocks on a 1 ps step; the targets stay at 0.909 ns.
grade-bench: grade-design
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff-g1100-bench

# The sign-off command on the grade
signoff-run-grade: grade-synth grade-final grade-views
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_1100mhz_fix | tee build/signoff-run-g1100.log
	@tail -n 1 build/signoff-run-g1100.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-grade: not signed off"; exit 1; }

# Layout picture of the grade
grade-image: grade-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE_FINAL)/mbrc.def IMAGE_FILE=doc/images/layout_1100mhz.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(GRADE_DIR)/layout_image.log 2>&1
.PHONY: grade-image

