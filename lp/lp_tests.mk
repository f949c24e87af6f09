# Low-power revision checks

REF_DESIGN ?= build/eco1/design.json
NEW_DESIGN ?= build/lp/design.json
LP_TESTS_DIR := build/lp_tests
LP_PORTS_OUT ?= $(LP_TESTS_DIR)/ports
LP_GATING_OUT ?= $(LP_TESTS_DIR)/gating
LP_DUTY_OUT := $(LP_TESTS_DIR)/duty
LP_DUTY_FILE := $(LP_TESTS_DIR)/access_duty.txt
LP_GATING_RUNS ?=
LP_TEST_JOBS := 4
LP_TEST_TIMEOUT := 300

# The simulator call; the scripts fill in each run's file list, top and plusargs
LP_SIMULATE = $(call SIMULATE,@FILES@,@TOP@,@PLUSARGS@)

# Targets that write the default designs; a design given by hand is taken as it is
lp_design_sources = $(if $(filter build/eco1/design.json,$(1)),eco-source) \
    $(if $(filter build/lp/design.json,$(1)),lp-source)

.PHONY: lp-ports-check lp-gating-check lp-access-duty case-lp-ports-changed case-lp-gate-open
CHECK_CASES += case-lp-ports-changed case-lp-gate-open

# Every bench run of REF_DESIGN on both RTLs, output ports compared sample by sample
lp-ports-check: $(call lp_design_sources,$(REF_DESIGN) $(NEW_DESIGN))
	@rm -rf $(LP_PORTS_OUT) && mkdir -p $(LP_PORTS_OUT)
	@tests/lp/lp_ports_check.py --reference $(REF_DESIGN) --revision $(NEW_DESIGN) \
	    --simulate '$(LP_SIMULATE)' --out $(LP_PORTS_OUT) --jobs $(LP_TEST_JOBS) --timeout $(LP_TEST_TIMEOUT)

# The gated macro clocks of NEW_DESIGN against their enables, on every bench
# run or on LP_GATING_RUNS (the workload is always one of them)
lp-gating-check: $(call lp_design_sources,$(NEW_DESIGN))
	@rm -rf $(LP_GATING_OUT) && mkdir -p $(LP_GATING_OUT)
	@tests/lp/lp_gating_check.py --design $(NEW_DESIGN) --binds tests/lp/lp_gated_binds.sv \
	    --simulate '$(LP_SIMULATE)' --out $(LP_GATING_OUT) --jobs $(LP_TEST_JOBS) --timeout $(LP_TEST_TIMEOUT) \
	    $(if $(LP_GATING_RUNS),--runs $(LP_GATING_RUNS))

# Access duty of the ten macros and the register files' write ports on
# REF_DESIGN, whose clocks all run free
lp-access-duty: $(call lp_design_sources,$(REF_DESIGN))
	@rm -rf $(LP_DUTY_OUT) $(LP_DUTY_FILE) && mkdir -p $(LP_DUTY_OUT)
	@tests/lp/lp_gating_check.py --design $(REF_DESIGN) --binds tests/lp/lp_ungated_binds.sv \
	    --simulate '$(LP_SIMULATE)' --out $(LP_DUTY_OUT) --jobs $(LP_TEST_JOBS) --timeout $(LP_TEST_TIMEOUT) \
	    --duty $(LP_DUTY_FILE)

# Copy of NEW_DESIGN's sources in $(1), changed by the command $(2), which
# must alter the file $(3) of the copy's rtl/
lp_case_copy = test -f $(NEW_DESIGN) || { echo "$(1): no design $(NEW_DESIGN)"; exit 1; }; \
    rm -rf $(1) && mkdir -p $(1) && cp -r $(dir $(NEW_DESIGN))src $(1)/src; \
    (cd $(1)/src && $(2)) || { echo "$(1): the change does not apply"; exit 1; }; \
    if cmp -s $(dir $(NEW_DESIGN))src/rtl/$(3) $(1)/src/rtl/$(3); then \
        echo "$(1): the change left rtl/$(3) as it was"; exit 1; fi; \
    eco/design_copy.py $(1)/src $(1)/design.json

LP_CASES_DIR := $(LP_TESTS_DIR)/cases

# A revision whose output stays valid one cycle after the enable falls
case-lp-ports-changed: SCRIPTS_OUT := $(LP_CASES_DIR)
case-lp-ports-changed: $(call lp_design_sources,$(REF_DESIGN) $(NEW_DESIGN))
	@$(call lp_case_copy,$(LP_CASES_DIR)/ports_changed,patch -s -p1 --no-backup-if-mismatch \
	    < $(CURDIR)/tests/cases/lp_ports_changed.patch,mbrc_output.sv)
	$(call expect_failure,case-lp-ports-changed,$(MAKE) --no-print-directory lp-ports-check \
	    NEW_DESIGN=$(LP_CASES_DIR)/ports_changed/design.json LP_PORTS_OUT=$(LP_CASES_DIR)/ports_changed/out,^FAIL latency: out_valid differs first at [0-9.]+ ns: reference 0$(comma) revision 1)

# A revision whose delay RAM clock gate has its enable tied high
case-lp-gate-open: SCRIPTS_OUT := $(LP_CASES_DIR)
case-lp-gate-open: $(call lp_design_sources,$(NEW_DESIGN))
	@$(call lp_case_copy,$(LP_CASES_DIR)/gate_open,sed -E -i -f $(CURDIR)/tests/cases/lp_gate_open.sed \
	    rtl/mbrc_sram_128x64.sv,mbrc_sram_128x64.sv)
	$(call expect_failure,case-lp-gate-open,$(MAKE) --no-print-directory lp-gating-check \
	    NEW_DESIGN=$(LP_CASES_DIR)/gate_open/design.json LP_GATING_OUT=$(LP_CASES_DIR)/gate_open/out,^FAIL workload: u_delay0.u_ram clk: [0-9]+ macro edges without an access \(gate open\))
