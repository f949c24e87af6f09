# Tool invocations for the Makefile
#
# gatesyn synthesizes, laypnr runs the ORFS flow and the router scripts, and
# eqcheck proves the placed netlist against the RTL.

PNR := /usr/local/bin/laypnr

# Synthesis of the RTL into SYNTH_DIR
SYNTHESIZE = gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1

# The ORFS flow on the synthesized netlist, placed and routed by laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    OPENROAD_EXE=$(PNR) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) NUM_CORES=8

# A router script on a saved stage, with the variables of the flow
PNR_SCRIPT = $(ORFS) run RUN_SCRIPT=

# Equivalence of the placed netlist and the RTL
EQCHECK_JOB = tools/eqcheck_job.yaml

# The floorplan check, a router script; $(1) are its environment settings
check_floorplan = env FLOW_HOME=$(FLOW_HOME) $(1) $(PNR) -exit -no_splash scripts/check_floorplan.tcl
