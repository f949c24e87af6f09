# Second low-power revision checks

LP2_REF_DESIGN ?= build/eco1/design.json
LP2_NEW_DESIGN ?= $(LP2_DIR)/design.json
LP2_TESTS_DIR := $(LP2_DIR)/tests
LP2_PORTS_OUT ?= $(LP2_TESTS_DIR)/ports
LP2_GATING_OUT ?= $(LP2_TESTS_DIR)/gating
LP2_CASES_DIR := $(LP2_TESTS_DIR)/cases
LP2_BENCH_RUNS ?=
LP2_SCENARIO_RUNS ?=
LP2_GATING_RUNS ?=

# The simulator's options for a random start state of the core, from
# tools/tools.mk, with @SEED@ filled in per run; without them the random
# start runs fail
LP2_RANDOM_START = $(call SIMULATE_RANDOM_START,@SEED@,mbrc)

# Targets that write the default designs; a design given by hand is taken as it is
lp2_design_sources = $(if $(filter build/eco1/design.json,$(1)),eco-source) \
    $(if $(filter $(LP2_DIR)/design.json,$(1)),lp2-source)

.PHONY: lp2-ports-check lp2-gating-check case-lp2-coef-gate-open case-lp2-coef-reread \
    case-lp2-held-stale case-lp2-delay-stale
CHECK_CASES += case-lp2-coef-gate-open case-lp2-coef-reread case-lp2-held-stale case-lp2-delay-stale

# Every bench run of the reference, then the scenarios, on both RTLs
lp2-ports-check: $(call lp2_design_sources,$(LP2_REF_DESIGN) $(LP2_NEW_DESIGN))
	@rm -rf $(LP2_PORTS_OUT) && mkdir -p $(LP2_PORTS_OUT)
	@status=0; \
	tests/lp/lp_ports_check.py --reference $(LP2_REF_DESIGN) --revision $(LP2_NEW_DESIGN) \
	    --simulate '$(LP_SIMULATE)' --out $(LP2_PORTS_OUT)/bench --jobs $(LP_TEST_JOBS) --timeout $(LP_TEST_TIMEOUT) \
	    $(if $(LP2_BENCH_RUNS),--runs $(LP2_BENCH_RUNS)) || status=1; \
	tests/lp2/lp2_scenarios.py --reference $(LP2_REF_DESIGN) --revision $(LP2_NEW_DESIGN) \
	    --simulate '$(LP_SIMULATE)' --random-start '$(LP2_RANDOM_START)' --out $(LP2_PORTS_OUT)/scenarios \
	    --jobs $(LP_TEST_JOBS) --timeout $(LP_TEST_TIMEOUT) $(if $(LP2_SCENARIO_RUNS),--runs $(LP2_SCENARIO_RUNS)) \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL lp2-ports-check: see the lines above"; exit 1; fi; \
	echo "PASS lp2-ports-check: bench runs and scenarios"

# Gated macro clocks and redundant RAM reads of the revision, on every bench
# run, the scan run and every scenario
lp2-gating-check: $(call lp2_design_sources,$(LP2_NEW_DESIGN))
	@rm -rf $(LP2_GATING_OUT) && mkdir -p $(LP2_GATING_OUT)
	@tests/lp2/lp2_gating_check.py --design $(LP2_NEW_DESIGN) --binds tests/lp2/lp2_gated_binds.sv \
	    --simulate '$(LP_SIMULATE)' --random-start '$(LP2_RANDOM_START)' --out $(LP2_GATING_OUT) \
	    --jobs $(LP_TEST_JOBS) --timeout $(LP_TEST_TIMEOUT) $(if $(LP2_GATING_RUNS),--runs $(LP2_GATING_RUNS))

# The cases copy the revision with the copy of lp_tests.mk, pointed at it
case-lp2-coef-gate-open case-lp2-coef-reread case-lp2-held-stale case-lp2-delay-stale: NEW_DESIGN = $(LP2_NEW_DESIGN)
case-lp2-coef-gate-open case-lp2-coef-reread case-lp2-held-stale case-lp2-delay-stale: SCRIPTS_OUT := $(LP2_CASES_DIR)

# A revision whose coefficient RAM clock gate has its enable tied high
case-lp2-coef-gate-open: $(call lp2_design_sources,$(LP2_NEW_DESIGN))
	@$(call lp_case_copy,$(LP2_CASES_DIR)/coef_gate_open,sed -E -i -f $(CURDIR)/tests/cases/lp_gate_open.sed \
	    rtl/mbrc_sram_64x256.sv,mbrc_sram_64x256.sv)
	$(call expect_failure,case-lp2-coef-gate-open,$(MAKE) --no-print-directory lp2-gating-check \
	    LP2_NEW_DESIGN=$(LP2_CASES_DIR)/coef_gate_open/design.json LP2_GATING_OUT=$(LP2_CASES_DIR)/coef_gate_open/out \
	    LP2_GATING_RUNS=workload$(comma)coef_command$(comma)scan,^FAIL workload: u_pipe0.u_ram clk: [0-9]+ macro edges without an access \(gate open\))

# A revision that reads the coefficient RAM at every entry
case-lp2-coef-reread: $(call lp2_design_sources,$(LP2_NEW_DESIGN))
	@$(call lp_case_copy,$(LP2_CASES_DIR)/coef_reread,sed -E -i -f $(CURDIR)/tests/cases/lp2_coef_reread.sed \
	    rtl/mbrc_pipe.sv,mbrc_pipe.sv)
	$(call expect_failure,case-lp2-coef-reread,$(MAKE) --no-print-directory lp2-gating-check \
	    LP2_NEW_DESIGN=$(LP2_CASES_DIR)/coef_reread/design.json LP2_GATING_OUT=$(LP2_CASES_DIR)/coef_reread/out \
	    LP2_GATING_RUNS=workload$(comma)coef_command,^FAIL workload: u_pipe0.u_ram: [0-9]+ of [0-9]+ coefficient RAM reads bring nothing new)

# A revision whose held words survive coefficient commands and releases
case-lp2-held-stale: $(call lp2_design_sources,$(LP2_REF_DESIGN) $(LP2_NEW_DESIGN))
	@$(call lp_case_copy,$(LP2_CASES_DIR)/held_stale,sed -E -i -f $(CURDIR)/tests/cases/lp2_held_stale.sed \
	    rtl/mbrc_pipe.sv,mbrc_pipe.sv)
	$(call expect_failure,case-lp2-held-stale,$(MAKE) --no-print-directory lp2-ports-check \
	    LP2_NEW_DESIGN=$(LP2_CASES_DIR)/held_stale/design.json LP2_PORTS_OUT=$(LP2_CASES_DIR)/held_stale/out \
	    LP2_BENCH_RUNS=workload LP2_SCENARIO_RUNS=coef_command,^FAIL coef_command: out_data differs first at [0-9.]+ ns)

# A revision that reuses its copy of a delay-RAM word for another address
case-lp2-delay-stale: $(call lp2_design_sources,$(LP2_REF_DESIGN) $(LP2_NEW_DESIGN))
	@$(call lp_case_copy,$(LP2_CASES_DIR)/delay_stale,sed -E -i -f $(CURDIR)/tests/cases/lp2_delay_stale.sed \
	    rtl/mbrc_delay_line.sv,mbrc_delay_line.sv)
	$(call expect_failure,case-lp2-delay-stale,$(MAKE) --no-print-directory lp2-ports-check \
	    LP2_NEW_DESIGN=$(LP2_CASES_DIR)/delay_stale/design.json LP2_PORTS_OUT=$(LP2_CASES_DIR)/delay_stale/out \
	    LP2_BENCH_RUNS=delay+delay_change LP2_SCENARIO_RUNS=delay_changes,^FAIL (delay\+delay_change|delay_changes): out_data differs first at [0-9.]+ ns)
