# Compact derivative: release 1.1's RTL with the repair, laid out anew in the four-channel part's slot

COMPACT_DIR := build/compact
COMPACT_CONFIG := signoff/mbrc_compact_fix.toml
COMPACT_FLOW = $(COMPACT_DIR)/flow
COMPACT_RESULTS = $(COMPACT_FLOW)/results/asap7/mbrc/base
COMPACT_FINAL = $(COMPACT_FLOW)/final
COMPACT_VIEWS := $(COMPACT_DIR)/views
COMPACT_SCRIPTS_OUT := $(COMPACT_DIR)/scripts

# The slot: 362 rows, 146.61 x 97.74 um
COMPACT_ROWS := 362

# Target density of the global placer, above the cells' share of the rows
# that the macros, their keep-outs and the register files' strip leave
COMPACT_DENSITY := 0.74

# Runs the 1.0 target $(1) with the settings $(2) on the derivative: its own
# synthesis, flow, stamps, views and script folders, the patched RTL, the
# slot's outline, the compact macro arrangement and the spare cells
compact_make = $(MAKE) --no-print-directory $(1) FLOW_DIR=$(COMPACT_FLOW) SYNTH_DIR=$(COMPACT_DIR)/synth \
    STAMPS=$(COMPACT_DIR)/stamps VIEWS_DIR=$(COMPACT_VIEWS) SCRIPTS_OUT=$(COMPACT_SCRIPTS_OUT) \
    EQ_DIR=$(EQ_DIR)_compact SIGNOFF_CONFIG=$(COMPACT_CONFIG) RTL_FILES="$(ECO_RTL_FILES)" \
    CORE_ROWS=$(COMPACT_ROWS) MBRC_FLOORPLAN=compact PLACE_DENSITY=$(COMPACT_DENSITY) MBRC_SPARES=1 $(2)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-views \
    compact-timing-place compact-check-placed compact-early signoff-run-compact compact-image

# Synthesis of the patched RTL at the 1.0 GHz clocks
compact-synth: eco-source
	@$(call compact_make,synth)

# The flow stages, each as for release 1.0
compact-floorplan: compact-synth
	@$(call compact_make,floorplan)

compact-place: compact-synth
	@$(call compact_make,place)

compact-cts: compact-synth
	@$(call compact_make,cts)

compact-route: compact-synth
	@$(call compact_make,route)

compact-final: compact-synth
	@$(call compact_make,final)

compact-views: compact-synth
	@$(call compact_make,views,VIEW_TARGET=compact-views)

# Placed timing, the placed design gate and the early sign-off of the derivative
compact-timing-place: compact-synth
	@$(call compact_make,timing-place)

compact-check-placed: compact-synth
	@$(call compact_make,check-placed)

compact-early: compact-synth
	@$(call compact_make,place)
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/mbrc_placed.def --out build/signoff-early-compact

# The sign-off command on the derivative
signoff-run-compact: compact-synth compact-final compact-views
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/mbrc_compact_fix | tee build/signoff-run-compact.log
	@tail -n 1 build/signoff-run-compact.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff-run-compact: not signed off"; exit 1; }

# Layout picture of the derivative
compact-image: compact-final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(COMPACT_FINAL)/mbrc.def IMAGE_FILE=doc/images/layout_compact.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(COMPACT_DIR)/layout_image.log 2>&1
