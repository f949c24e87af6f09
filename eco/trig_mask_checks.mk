# Failing cases of the trigger mask run

# The patched bench's trig_mask run on a faulty trigger module from tests/cases
ECO2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["bench"]["files"]))')
eco2_bench_case = $(MAKE) --no-print-directory bench-case BENCH_CASE=$(1) BENCH_PLUSARGS=+test=trig_mask \
    BENCH_INCLUDE="-I$(ECO2_SRC)/tb -I$(ECO2_SRC)/model" BENCH_FILES="$(ECO2_BENCH_FILES)" \
    BENCH_DESIGN="$(patsubst $(ECO2_SRC)/rtl/mbrc_trigger.sv,tests/cases/$(1)/mbrc_trigger.sv,$(ECO2_RTL_FILES))"

.PHONY: case-trig-mask-late case-trig-mask-unmasked-phase
CHECK_CASES += case-trig-mask-late case-trig-mask-unmasked-phase

# The mask one core cycle late: a trigger at edge 1 of the write that sets it gets through
case-trig-mask-late: SCRIPTS_OUT := $(BENCH_WORK)
case-trig-mask-late: eco2-source
	$(call expect_failure,case-trig-mask-late,$(call eco2_bench_case,trig_mask_late),^ERROR: .*the trigger sampled at edge 1 of the CTRL write of TRIG_MASK 0 to 1 \(phase 0x[0-9a-f]{4}\)$(comma) masked$$)

# A masked trigger still loads its phase, and so replaces the phase of the trigger
# pending on its pair
case-trig-mask-unmasked-phase: SCRIPTS_OUT := $(BENCH_WORK)
case-trig-mask-unmasked-phase: eco2-source
	$(call expect_failure,case-trig-mask-unmasked-phase,$(call eco2_bench_case,trig_mask_unmasked_phase),^ERROR: .*edge 0 of the CTRL write of TRIG_MASK 0 to 1 \(phase 0x[0-9a-f]{4}\)$(comma) taken$(comma) and the trigger sampled at edge 1 .*masked$$)
