# Bench cases

BENCH_WORK := build/bench-work
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PLUSARGS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_DESIGN ?= $(RTL_FILES)

# The cases change one file of the frozen RTL, which the frozen bench runs
FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_CASE ?= rtl
BENCH_INCLUDE ?= -Itb -Imodel
BENCH_OUT = $(BENCH_WORK)/$(BENCH_CASE)

.PHONY: bench-case case-latency-late case-buffer-reads
CHECK_CASES += case-latency-late case-buffer-reads

# The bench on BENCH_DESIGN in Verilator, with the models and files that
# sign-off builds it from, through each run of BENCH_PLUSARGS. A run passes
# only when its last line before Verilator's closing report is BENCH PASS.
# The model is compiled without C++ optimization, because a case runs one
# short test and the compile took three times as long as with it.
bench-case:
	@mkdir -p $(BENCH_OUT)
	@echo "bench $(BENCH_CASE): building"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 8 \
	    --top-module mbrc_tb $(BENCH_INCLUDE) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(BENCH_OUT)/obj -o bench \
	    $(shell cat sim/files.f) $(BENCH_DESIGN) $(BENCH_FILES) > $(BENCH_OUT)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_OUT)/build.log; echo "bench $(BENCH_CASE): FAIL, no build"; exit 1; }
	@failed=0; \
	for run in $(BENCH_PLUSARGS); do \
	    log=$(BENCH_OUT)/$${run#+}.log; \
	    echo "bench $(BENCH_CASE): run $$run"; \
	    status=0; $(BENCH_OUT)/obj/bench +verilator+seed+1 $$run +period_ns=1 > $$log 2>&1 || status=1; \
	    grep -E "^(ERROR|FIGURE|BENCH|%Error)|buffers:" $$log || true; \
	    if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "bench $(BENCH_CASE): $$run FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench $(BENCH_CASE): FAIL in $$failed runs"; exit 1; fi
	@echo "bench $(BENCH_CASE): PASS"

# The latency run on a design whose output register is one cycle late
case-latency-late: SCRIPTS_OUT := $(BENCH_WORK)
case-latency-late:
	$(call expect_failure,case-latency-late,$(MAKE) --no-print-directory bench-case BENCH_CASE=latency_late BENCH_PLUSARGS=+test=latency \
	    BENCH_DESIGN="$(patsubst rtl/mbrc_output.sv,tests/cases/latency_late/mbrc_output.sv,$(FROZEN_RTL_FILES))",^ERROR: .*latency 21 > 20 core cycles from the release read)

# A run on a deskew that holds the marker search on while streaming
case-buffer-reads: SCRIPTS_OUT := $(BENCH_WORK)
case-buffer-reads:
	$(call expect_failure,case-buffer-reads,$(MAKE) --no-print-directory bench-case BENCH_CASE=buffer_reads BENCH_PLUSARGS=+test=workload \
	    BENCH_DESIGN="$(patsubst rtl/mbrc_deskew.sv,tests/cases/buffer_reads/mbrc_deskew.sv,$(FROZEN_RTL_FILES))",^ERROR: .*buffer entry [0-9]+ read a third time)
