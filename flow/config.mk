# Mantova-BRC flow settings

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# Design
export DESIGN_NAME = mbrc
export DESIGN_NICKNAME = mbrc
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/mbrc_func.sdc

# Libraries: three thresholds, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_CELLS = fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach cell,$(MACRO_CELLS),$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(MACRO_CELLS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(cell).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out of repair: flops without a scan twin and latches. The
# platform sets its own list after this file, so this one is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*

# Floorplan: die from the synthesized area, pins, scan flops
-include $(WORK_HOME)/die_area.mk
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros and keep-out
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid and the reserved M7 bands
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_post.tcl

# Routing layers: signals up to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl

# Placement and scan stitching
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock trees: own trunk and H-tree, the builder below the taps, then the
# port budgets from the built tree and timing repair at both corners
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MBRC_FLOW_SDC = $(PROJECT_ROOT)/constraints/mbrc_flow.sdc
export HOLD_SLACK_MARGIN = 15

# Global routing: the upper layers' capacity, and a timing report once the
# repairs on the global routes are done
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl

# GDS: the fake macros have no layout and stay black boxes
export GDS_ALLOW_EMPTY = fake.*
