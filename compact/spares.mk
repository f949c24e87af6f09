# Spare cell report of the compact derivative

SPARES_DEF ?= build/compact/flow/final/mbrc.def
SPARES_REPORT ?= build/compact/scripts/spares_report.txt

.PHONY: spares-report case-spares-incomplete

# Spare groups, their reach and share in the final DEF
spares-report:
	@test -f $(SPARES_DEF) || { echo "spares-report: FAIL, no $(SPARES_DEF) (make compact-final)"; exit 1; }
	@mkdir -p $(dir $(SPARES_REPORT))
	@$(call spares_report,SPARES_DEF=$(SPARES_DEF) SPARES_REPORT=$(SPARES_REPORT) SPARES_USED='$(SPARES_USED)')
	@echo "Wrote $(SPARES_REPORT)"

# The report on two groups, one without its NOR2 and one with a floating input
case-spares-incomplete:
	$(call expect_failure,case-spares-incomplete,$(call spares_report,SPARES_DEF=tests/cases/spares_incomplete.def \
	    SPARES_REPORT=$(SCRIPTS_OUT)/case-spares-incomplete.txt),^FAIL complete: group 00 has no nor2)
CHECK_CASES += case-spares-incomplete

# The report on a layout where a fix uses a spare NOR2 that the expected
# list leaves out, and lists an inverter that is still tied
case-spares-unplanned:
	$(call expect_failure,case-spares-unplanned,$(call spares_report,SPARES_DEF=tests/cases/spares_unplanned.def \
	    SPARES_REPORT=$(SCRIPTS_OUT)/case-spares-unplanned.txt SPARES_USED=spare_01_inv0),^FAIL used: in use but not expected: spare_01_nor2)
CHECK_CASES += case-spares-unplanned
.PHONY: case-spares-unplanned
