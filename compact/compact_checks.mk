# Own checks on the compact derivative's layout

COMPACT_CHECKS = check-floorplan-compact gray-report-compact clock-report-compact vt-share-compact \
    scan-sim-compact reset-x-compact views-check-compact path-classes-compact spares-report-compact

.PHONY: $(COMPACT_CHECKS) gray-report-file-compact case-floorplan-compact

# Fails the check $(2) when its input $(1) is missing, naming the target $(3) that makes it
define compact_input
	@test -f $(1) || { echo "$(2): FAIL, no $(1) (make $(3))"; exit 1; }
endef

# Floorplan and scan targets on the derivative's floorplan, placed and final DEFs
check-floorplan-compact:
	$(call compact_input,$(COMPACT_FINAL)/mbrc.def,check-floorplan-compact,compact-final)
	@mkdir -p $(COMPACT_SCRIPTS_OUT)
	@$(call compact_make,check-floorplan)
	@$(call check_floorplan,MBRC_FLOORPLAN=compact CHECK_DEF=$(COMPACT_FINAL)/mbrc.def CHECK_STAGE=final \
	    CHECK_CONFIG=flow/config.mk) 2>&1 | tee $(COMPACT_SCRIPTS_OUT)/check_floorplan_final.log

# The compact floorplan check must fail on a delay RAM mirrored to face east
case-floorplan-compact: compact-floorplan
	@mkdir -p $(COMPACT_SCRIPTS_OUT)
	@sed -E -f tests/cases/floorplan_compact_delay_flipped.sed $(COMPACT_FLOW)/mbrc_floorplan.def \
	    > $(COMPACT_SCRIPTS_OUT)/delay_flipped.def
	$(call expect_failure,case-floorplan-compact,$(call check_floorplan,MBRC_FLOORPLAN=compact \
	    CHECK_DEF=$(COMPACT_SCRIPTS_OUT)/delay_flipped.def CHECK_STAGE=floorplan CHECK_CONFIG=flow/config.mk \
	    CHECK_ONLY=macros),^FAIL macros: u_delay1.u_ram.u_macro \(MY\) has its pins facing west)

# Gray buses, clock trees and SLVT share of the derivative's final stage
gray-report-compact:
	$(call compact_input,$(COMPACT_RESULTS)/6_final.odb,gray-report-compact,compact-final)
	@$(call compact_make,gray-report,GRAY_STAGE=6_final)

clock-report-compact:
	$(call compact_input,$(COMPACT_RESULTS)/6_final.odb,clock-report-compact,compact-final)
	@$(call compact_make,clock-report,CLOCK_STAGE=6_final)

vt-share-compact:
	$(call compact_input,$(COMPACT_RESULTS)/6_final.odb,vt-share-compact,compact-final)
	@$(call compact_make,vt-share,VT_STAGE=6_final VT_DESIGN=)

# Scan shift through every chain of the derivative's final stage
scan-sim-compact:
	$(call compact_input,$(COMPACT_RESULTS)/6_final.odb,scan-sim-compact,compact-final)
	@$(call compact_make,scan-sim,SCAN_STAGE=6_final)

# Four-state reset runs on the patched RTL and the derivative's synthesized netlist
reset-x-compact:
	$(call compact_input,$(COMPACT_DIR)/synth/mbrc.v,reset-x-compact,compact-synth)
	@$(MAKE) --no-print-directory reset-x SCRIPTS_OUT=$(COMPACT_SCRIPTS_OUT) NETLIST=$(COMPACT_DIR)/synth/mbrc.v \
	    RTL_FILES="$(if $(wildcard $(ECO_DIR)/design.json),$(ECO_RTL_FILES))"

# Hand-off views of the derivative against the flat block that they came from
views-check-compact:
	$(call compact_input,$(COMPACT_VIEWS)/mbrc.lef,views-check-compact,compact-views)
	@$(call compact_make,views-check,VIEWS_CHECK_OUT=$(COMPACT_SCRIPTS_OUT)/views-check)

# Worst paths by class at 1.0 ns, with the parasitics of the derivative's
# sign-off run where it has run
path-classes-compact:
	$(call compact_input,$(COMPACT_RESULTS)/6_final.odb,path-classes-compact,compact-final)
	@$(call compact_make,path-classes,GRAY_STAGE=6_final \
	    PATH_SPEF_DIR=$(wildcard build/signoff/mbrc_compact_fix/parasitics))

# Spare cells of the derivative's final DEF
spares-report-compact:
	$(call compact_input,$(COMPACT_FINAL)/mbrc.def,spares-report-compact,compact-final)
	@$(MAKE) --no-print-directory spares-report SPARES_DEF=$(COMPACT_FINAL)/mbrc.def \
	    SPARES_REPORT=$(COMPACT_SCRIPTS_OUT)/spares_report.txt

# The derivative's Gray report as a committed deliverable
gray-report-file-compact:
	@$(call compact_make,gray-report-file,GRAY_STAGE=6_final GRAY_REPORT_FILE=runs/gray_report_compact.txt \
	    GRAY_LAYOUT="the routed layout of the compact derivative")
CHECK_CASES += case-floorplan-compact

# Fails the case $(1) unless its log shows all four delay RAMs failing the
# strap check on both supply nets
define every_delay_ram_fails
	@test $$(grep -cE '^FAIL straps: u_delay[0-3]\.u_ram\.u_macro: ' $(SCRIPTS_OUT)/$(1).log) -eq 8 \
	    || { grep -E '^(PASS|FAIL) straps: u_delay' $(SCRIPTS_OUT)/$(1).log; echo "$(1): not every delay RAM failed"; exit 1; }
	@echo "$(1): all four delay RAMs failed"
endef

# The floorplan check must fail on a grid whose macros reach no M7
case-floorplan-island: compact-floorplan
	@mkdir -p $(COMPACT_SCRIPTS_OUT)
	@sed -f tests/cases/floorplan_no_m7_vias.sed $(COMPACT_FLOW)/mbrc_floorplan.def > $(COMPACT_SCRIPTS_OUT)/no_m7_vias.def
	$(call expect_failure,case-floorplan-island,$(call check_floorplan,MBRC_FLOORPLAN=compact \
	    CHECK_DEF=$(COMPACT_SCRIPTS_OUT)/no_m7_vias.def CHECK_STAGE=floorplan CHECK_CONFIG=flow/config.mk \
	    CHECK_ONLY=straps),^FAIL straps: u_delay3.u_ram.u_macro: 0 of its 8 M6 straps of VDD join M7)
	$(call every_delay_ram_fails,case-floorplan-island)
CHECK_CASES += case-floorplan-island
.PHONY: case-floorplan-island

# The floorplan check must fail on delay RAMs with no M7 over them. Delay
# RAM 3's lowest M6 strap still reaches M7 in its keep-out, so the check
# must fail that RAM on its other seven straps.
case-floorplan-ram-vias: compact-floorplan
	@mkdir -p $(COMPACT_SCRIPTS_OUT)
	@awk -f tests/cases/floorplan_delay_ram_vias.awk $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	    $(COMPACT_FLOW)/mbrc_floorplan.def > $(COMPACT_SCRIPTS_OUT)/delay_ram_vias.def
	$(call expect_failure,case-floorplan-ram-vias,$(call check_floorplan,MBRC_FLOORPLAN=compact \
	    CHECK_DEF=$(COMPACT_SCRIPTS_OUT)/delay_ram_vias.def CHECK_STAGE=floorplan CHECK_CONFIG=flow/config.mk \
	    CHECK_ONLY=straps),^FAIL straps: u_delay3.u_ram.u_macro: 1 of its 8 M6 straps of VDD join M7)
	$(call every_delay_ram_fails,case-floorplan-ram-vias)
CHECK_CASES += case-floorplan-ram-vias
.PHONY: case-floorplan-ram-vias

# The derivative's spare cell report as a committed deliverable, naming its run and commit
SPARES_RUN ?=
spares-report-file-compact: spares-report-compact
	@test -n "$(SPARES_RUN)" || { echo "spares-report-file-compact: name the run with SPARES_RUN"; exit 1; }
	@commit=$$(git describe --always --dirty); \
	{ echo "Spare cell report of Mantova-BRC, written by make spares-report-file-compact (scripts/spares_report.tcl) on the routed layout of the compact derivative of commit $$commit, run $(SPARES_RUN)."; \
	    echo; cat $(COMPACT_SCRIPTS_OUT)/spares_report.txt; } > runs/spares_compact.txt
	@echo "spares-report-file-compact: wrote runs/spares_compact.txt"
.PHONY: spares-report-file-compact
