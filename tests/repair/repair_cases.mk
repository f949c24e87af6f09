# Delay change and command reset runs on release 1.1 without the repair

REPAIR_CASE_DIR := build/repair_bench/cases
REPAIR_CASE_SRC := $(REPAIR_CASE_DIR)/src
REPAIR_CASE_BENCH := $(REPAIR_CASE_DIR)/obj/bench
REPAIR_CASE_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    $(wildcard tb/*.svh) model/mbrc_model.sv design.json eco/mute.patch eco/repair_bench.patch eco/design_copy.py
REPAIR_CASE_FILES = $(shell python3 -c 'import json; d = json.load(open("$(REPAIR_CASE_DIR)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: repair-case-source repair-case-bench case-repair-delay case-repair-core-reset case-repair-axi-reset
CHECK_CASES += case-repair-delay case-repair-core-reset case-repair-axi-reset

# The 1.0 sources with the mute patch and the bench patch, and no RTL repair
repair-case-source:
	@$(STAMPED) $(REPAIR_CASE_DIR)/stamps/source 'rm -rf $(REPAIR_CASE_SRC) && mkdir -p $(REPAIR_CASE_SRC) \
	    && cp -r rtl tb model design.json $(REPAIR_CASE_SRC)/ \
	    && patch -d $(REPAIR_CASE_SRC) -p1 --no-backup-if-mismatch --forward < eco/mute.patch \
	    && patch -d $(REPAIR_CASE_SRC) -p1 --no-backup-if-mismatch --forward --fuzz=0 < eco/repair_bench.patch \
	    && eco/design_copy.py $(REPAIR_CASE_SRC) $(REPAIR_CASE_DIR)/design.json' $(REPAIR_CASE_SOURCES)

# The bench of that copy in Verilator, built once for the three cases with
# the options of bench-case
repair-case-bench: repair-case-source
	@echo "repair cases: building the bench"
	@$(STAMPED) $(REPAIR_CASE_DIR)/stamps/bench 'rm -rf $(REPAIR_CASE_DIR)/obj \
	    && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	    --top-module mbrc_tb -I$(REPAIR_CASE_SRC)/tb -I$(REPAIR_CASE_SRC)/model \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(REPAIR_CASE_DIR)/obj -o bench \
	    $(shell cat sim/files.f) $(REPAIR_CASE_FILES) > $(REPAIR_CASE_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(REPAIR_CASE_DIR)/build.log; echo "repair cases: no build"; exit 1; }' \
	    $(shell cat sim/files.f) $(REPAIR_CASE_FILES) $(wildcard $(REPAIR_CASE_SRC)/tb/*.svh)

# One test of the bench; it passes only when its last line before
# Verilator's closing report is BENCH PASS
repair_case_run = { $(REPAIR_CASE_BENCH) +verilator+seed+1 +test=$(1) +period_ns=1 2>&1 \
    | awk '{ print } !/^- / { last = $$0 } END { exit last != "BENCH PASS" }'; }

# A DELAY_k write from 0 or 1 to 2 or more that sends stale delay-RAM samples
case-repair-delay: SCRIPTS_OUT := $(REPAIR_CASE_DIR)
case-repair-delay: repair-case-bench
	$(call expect_failure,case-repair-delay,$(call repair_case_run,delay_change),^ERROR: .*DELAY_[0-3] [01] to (2|255|256) written at slot offset [0-3].* is no input sample at either delay)

# A READ inside a core reset that copies the word read before it
case-repair-core-reset: SCRIPTS_OUT := $(REPAIR_CASE_DIR)
case-repair-core-reset: repair-case-bench
	$(call expect_failure,case-repair-core-reset,$(call repair_case_run,coef_core_reset),^ERROR: .*READ of word 6 of pipe 0 wholly inside a core reset: answered 00.* \(word 5. read before it\))

# A WRITE that a register reset just after its handshake turns into zeros
case-repair-axi-reset: SCRIPTS_OUT := $(REPAIR_CASE_DIR)
case-repair-axi-reset: repair-case-bench
	$(call expect_failure,case-repair-axi-reset,$(call repair_case_run,coef_axi_reset),^ERROR: .*WRITE of word [0-9]+ of pipe [01] with axi_rst_n falling [0-9.]+ ns after its acceptance: the word reads 0x0{64}. neither its old contents)
