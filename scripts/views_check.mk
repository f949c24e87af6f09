# Hand-off views check

.PHONY: views-check views-check-lef views-check-timing views-check-compare \
    case-views-band-obs case-views-pin-side case-views-missing-arc case-views-optimistic
CHECK_CASES += case-views-band-obs case-views-pin-side case-views-missing-arc case-views-optimistic

# The views and where the check works. A case names its own copies.
VIEWS_CHECK_OUT ?= build/views-check/main
VIEWS_LEF ?= $(VIEWS_DIR)/mbrc.lef
VIEWS_SLOW_LIB ?= $(VIEWS_DIR)/mbrc_slow.lib
VIEWS_FAST_LIB ?= $(VIEWS_DIR)/mbrc_fast.lib
VIEWS_NETLIST ?= $(VIEWS_DIR)/mbrc.v
VIEWS_SPEF ?= $(VIEWS_DIR)/mbrc.spef
VIEWS_SDC ?= $(VIEWS_DIR)/mbrc_func.sdc
VIEWS_CORNERS ?= slow fast
VIEWS_SKIP_LEF ?=

# The open timer runs the scripts with the flow's kit settings
OPEN_TIMER := $(shell command -v openroad)
views_script = $(PNR_SCRIPT)$(CURDIR)/scripts/$(1) OPENROAD_EXE=$(OPEN_TIMER) \
    LOG_DIR=$(CURDIR)/$(VIEWS_CHECK_OUT)/logs RUN_LOG_NAME_STEM=$(2) $(3) > $(VIEWS_CHECK_OUT)/$(2).log 2>&1
views_lib = $(if $(filter fast,$(1)),$(VIEWS_FAST_LIB),$(VIEWS_SLOW_LIB))

# Every part runs; the check fails if any part fails or cannot run
views-check:
	@rm -rf $(VIEWS_CHECK_OUT) && mkdir -p $(VIEWS_CHECK_OUT)/logs
	@test -x "$(OPEN_TIMER)" || { echo "FAIL views-check: no open timer (openroad) on the path"; exit 1; }
	@echo "views-check: $(VIEWS_LEF), $$(sed -n '1s/^[#/* ]*//p' $(VIEWS_LEF) 2> /dev/null)"
	@status=0; \
	if [ -z "$(VIEWS_SKIP_LEF)" ]; then \
	    $(MAKE) --no-print-directory views-check-lef || status=1; fi; \
	for corner in $(VIEWS_CORNERS); do \
	    $(MAKE) --no-print-directory views-check-timing VIEWS_CORNER=$$corner || status=1; done; \
	$(MAKE) --no-print-directory views-check-compare || status=1; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi; \
	echo "views-check: PASS"

views-check-lef:
	@echo "views-check: abstract"
	@if $(call views_script,views_lef.tcl,lef,VIEWS_LEF=$(CURDIR)/$(VIEWS_LEF) \
	        VIEWS_LIBERTY=$(CURDIR)/$(VIEWS_SLOW_LIB)); then status=0; else status=1; fi; \
	grep -E "^(FAIL|Error|views-check)" $(VIEWS_CHECK_OUT)/lef.log; \
	grep -q "^views-check abstract: PASS" $(VIEWS_CHECK_OUT)/lef.log && [ $$status -eq 0 ] \
	    || { tail -n 5 $(VIEWS_CHECK_OUT)/lef.log; echo "views-check: abstract FAIL"; exit 1; }

# The model in its test top, then the flat block with the slews that the top
# gave the model's pins
views-check-timing:
	@mkdir -p $(VIEWS_CHECK_OUT)/$(VIEWS_CORNER)
	@echo "views-check: model at the $(VIEWS_CORNER) corner"
	@$(call views_script,views_model.tcl,model_$(VIEWS_CORNER),VIEWS_CORNER=$(VIEWS_CORNER) \
	    VIEWS_OUT=$(CURDIR)/$(VIEWS_CHECK_OUT)/$(VIEWS_CORNER) VIEWS_LIBERTY=$(CURDIR)/$(call views_lib,$(VIEWS_CORNER)) \
	    VIEWS_LEF=$(CURDIR)/$(VIEWS_LEF) VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC)) \
	    || { grep -E "^(FAIL|Error)" $(VIEWS_CHECK_OUT)/model_$(VIEWS_CORNER).log; \
	         tail -n 5 $(VIEWS_CHECK_OUT)/model_$(VIEWS_CORNER).log; exit 1; }
	@grep "^views-check model: timed" $(VIEWS_CHECK_OUT)/model_$(VIEWS_CORNER).log
	@echo "views-check: flat block at the $(VIEWS_CORNER) corner"
	@$(call views_script,views_flat.tcl,flat_$(VIEWS_CORNER),VIEWS_CORNER=$(VIEWS_CORNER) \
	    VIEWS_OUT=$(CURDIR)/$(VIEWS_CHECK_OUT)/$(VIEWS_CORNER) VIEWS_NETLIST=$(CURDIR)/$(VIEWS_NETLIST) \
	    VIEWS_SPEF=$(CURDIR)/$(VIEWS_SPEF) VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC)) \
	    || { grep -E "^(FAIL|Error)" $(VIEWS_CHECK_OUT)/flat_$(VIEWS_CORNER).log; \
	         tail -n 5 $(VIEWS_CHECK_OUT)/flat_$(VIEWS_CORNER).log; exit 1; }
	@grep "^views-check flat: timed" $(VIEWS_CHECK_OUT)/flat_$(VIEWS_CORNER).log

views-check-compare:
	@tclsh scripts/views_compare.tcl $(VIEWS_CHECK_OUT) $(VIEWS_CHECK_OUT)/views_check.txt $(VIEWS_CORNERS)

# Cases: an obstruction on M7 over band 2, core_clk moved to the north edge,
# the slow model without the hold arc of trig_valid, and a comparison whose
# model reads 5 ps early on one output
VIEWS_CASE_OUT = build/views-check/$(1)
case-views-band-obs case-views-pin-side case-views-missing-arc case-views-optimistic: SCRIPTS_OUT := build/views-check

# The cases copy the built views, so they need them
case-views-band-obs case-views-pin-side case-views-missing-arc: views

case-views-band-obs:
	@mkdir -p $(call VIEWS_CASE_OUT,$@)
	@sed -f tests/cases/views_band_obs.sed $(VIEWS_LEF) > $(call VIEWS_CASE_OUT,$@)/mbrc.lef
	$(call expect_failure,$@,$(MAKE) --no-print-directory views-check-lef VIEWS_CHECK_OUT=$(call VIEWS_CASE_OUT,$@) \
	    VIEWS_LEF=$(call VIEWS_CASE_OUT,$@)/mbrc.lef,^FAIL views-check: OBS on M7 at .* overlaps band 2 )

case-views-pin-side:
	@mkdir -p $(call VIEWS_CASE_OUT,$@)
	@sed -f tests/cases/views_pin_north.sed $(VIEWS_LEF) > $(call VIEWS_CASE_OUT,$@)/mbrc.lef
	$(call expect_failure,$@,$(MAKE) --no-print-directory views-check-lef VIEWS_CHECK_OUT=$(call VIEWS_CASE_OUT,$@) \
	    VIEWS_LEF=$(call VIEWS_CASE_OUT,$@)/mbrc.lef,^FAIL views-check: core_clk is on the north edge .* plan puts it on the south edge)

case-views-missing-arc:
	@mkdir -p $(call VIEWS_CASE_OUT,$@)
	@awk -f tests/cases/views_drop_arc.awk $(VIEWS_SLOW_LIB) > $(call VIEWS_CASE_OUT,$@)/mbrc_slow.lib
	$(call expect_failure,$@,$(MAKE) --no-print-directory views-check VIEWS_CHECK_OUT=$(call VIEWS_CASE_OUT,$@)/run \
	    VIEWS_SLOW_LIB=$(call VIEWS_CASE_OUT,$@)/mbrc_slow.lib VIEWS_CORNERS=slow VIEWS_SKIP_LEF=1,^FAIL views-check: slow trig_valid core_clk hold (rise|fall): arc missing from the model)

case-views-optimistic:
	$(call expect_failure,$@,tclsh scripts/views_compare.tcl tests/cases/views_optimistic build/views-check/$@.txt slow,^FAIL views-check: slow out_valid core_clk c2q max rise: model [0-9.]+ ps.* 5.00 ps optimistic)
