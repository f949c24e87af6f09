# Mantova-BRC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/mbrc_func.sdc
SDC_FILES := constraints/mbrc_common.sdc constraints/mbrc_func.sdc constraints/mbrc_shift.sdc
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/mbrc.v
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/mbrc/base
STAMPS := build/stamps
STAMPED = scripts/run_if_changed.sh

include tools/tools.mk

FLOOR_INPUTS := $(NETLIST) $(SDC_FILES) flow/config.mk tools/tools.mk flow/plan.tcl flow/die_size.tcl \
    flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/m7_bands.tcl flow/routing_layers.tcl
PLACE_INPUTS := $(FLOOR_INPUTS) flow/scan_stitch.tcl
PLACED_DEF := $(FLOW_DIR)/mbrc_placed.def

.PHONY: synth floorplan place early eqcheck check-floorplan test-checks timing-place clean-flow

# Synthesis
synth:
	@mkdir -p $(SYNTH_DIR)
	@$(STAMPED) $(STAMPS)/synth '$(SYNTHESIZE)' $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Floorplan: die size, pins, scan swap, macros, taps and power grid
floorplan: synth
	@$(STAMPED) $(STAMPS)/floorplan '$(PNR_SCRIPT)flow/die_size.tcl DIE_AREA_FILE=$(CURDIR)/$(FLOW_DIR)/die_area.mk && $(ORFS) do-yosys do-1_synth do-floorplan' $(FLOOR_INPUTS)

# Placement through detailed placement, with the scan chains stitched
place: floorplan
	@$(STAMPED) $(STAMPS)/place '$(ORFS) do-place && $(PNR_SCRIPT)flow/write_placed_def.tcl' $(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb

clean-flow:
	rm -rf $(FLOW_DIR) $(STAMPS)/floorplan $(STAMPS)/place

# Setup and hold per clock at both corners after placement
timing-place: place
	@$(PNR_SCRIPT)flow/timing_report.tcl TIMING_STAGE=3_place TIMING_SDC=$(CURDIR)/$(SDC_FUNC) \
	    TIMING_REPORT=$(CURDIR)/$(FLOW_DIR)/timing_place.txt > $(FLOW_DIR)/timing_place.log 2>&1
	@cat $(FLOW_DIR)/timing_place.txt
