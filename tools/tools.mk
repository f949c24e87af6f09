# Tool invocations for the Makefile

empty :=
space := $(empty) $(empty)
comma := ,

PNR := /usr/local/bin/laypnr

# Synthesis of the RTL into SYNTH_DIR
SYNTHESIZE = gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1

# The ORFS flow on the synthesized netlist, placed and routed by laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    OPENROAD_EXE=$(PNR) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) NUM_CORES=8

# A router script on a saved stage, with the variables of the flow
PNR_SCRIPT = $(ORFS) run RUN_SCRIPT=

# Equivalence of the placed netlist and the RTL. eqcheck refuses paths through
# links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level below.
EQ_DIR := $(shell mkdir -p build && cd build && pwd -P)/eqcheck
EQ_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib INVBUF_$(vt)_SS_nldm_220122.lib \
    OA_$(vt)_SS_nldm_211120.lib SIMPLE_$(vt)_SS_nldm_211120.lib SEQ_$(vt)_SS_nldm_220123.lib,in/lib/asap7sc7p5t_$(group))) \
    $(foreach cell,$(EQ_MACROS),in/lib/$(cell).lib)
EQ_MACROS = fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256
EQUIVALENCE_CHECK = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib \
    && for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* \
        $(foreach cell,$(EQ_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(cell).lib); do \
        zcat -f $$lib > $(EQ_DIR)/in/lib/$$(basename $${lib%.gz}); done \
    && $(PNR_SCRIPT)flow/write_stage_netlist.tcl NETLIST_STAGE=3_place NETLIST_FILE=$(EQ_DIR)/in/placed_full.v \
    && scripts/drop_scan_outputs.py $(EQ_DIR)/in/placed_full.v $(EQ_DIR)/in/placed.v \
    && gatesyn ref --top mbrc $(foreach lib,$(EQ_LIBERTY),--lib $(EQ_DIR)/$(lib)) \
        --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
    && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages \
    && sed "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBERTY),'$(lib)'))|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml \
    && cd $(EQ_DIR) && eqcheck --config job.yaml

# The floorplan check, a router script; $(1) are its environment settings
check_floorplan = env FLOW_HOME=$(FLOW_HOME) $(1) $(PNR) -exit -no_splash scripts/check_floorplan.tcl

# The spare cell report, a router script; $(1) are its environment settings
spares_report = env FLOW_HOME=$(FLOW_HOME) $(1) $(PNR) -exit -no_splash scripts/spares_report.tcl

# The simulator on a file list, in four states: $(1) the list, $(2) the
# bench's top, $(3) plusargs. Netlists run with the cells' timing left out.
SIMULATE = poppy sim -f $(1) --top $(2) $(3)
SIMULATE_NETLIST = poppy sim -f $(1) --top $(2) -nospecify $(3)

# The simulator's options for a random start state of module $(2), drawn with seed $(1)
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
