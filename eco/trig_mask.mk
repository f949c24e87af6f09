# ECO 2: trigger mask on the compact derivative, from its spare cells

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/trig_mask.patch
ECO2_CONFIG := signoff/mbrc_compact_eco2.toml
ECO2_SOURCES = $(ECO_SOURCES) $(ECO2_PATCH)

.PHONY: eco2-source eco2-synth eco2-bench

# Patched copy of the derivative's sources: the mute patch, then the mask
eco2-source:
	@$(STAMPED) $(ECO2_DIR)/stamps/source 'rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) \
	    && cp -r rtl tb model design.json $(ECO2_SRC)/ \
	    && patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) \
	    && patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO2_PATCH) \
	    && eco/design_copy.py $(ECO2_SRC) $(ECO2_DIR)/design.json' $(ECO2_SOURCES)

ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["files"]))')

# Synthesis of the patched RTL, the reference of the equivalence checks
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth STAMPS=$(ECO2_DIR)/stamps \
	    RTL_FILES="$(ECO2_RTL_FILES)"

# Sign-off checks of the patched copy that need only the sources
eco2-bench: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff-eco2-bench

# The routed derivative is the start; the fix is a flow variant beside it
ECO2_RESULTS = $(COMPACT_FLOW)/results/asap7/mbrc/eco2
ECO2_WORK := $(ECO2_DIR)/work
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_VIEWS := $(ECO2_DIR)/views

# Spare groups and nets of the fix, as the plan chooses them from the
# spare report and the released netlist
ECO2_SETTINGS = ECO2_REGISTER_GROUP=17 ECO2_TRIGGER_GROUP=30 ECO2_READ_GROUP=24 \
    ECO2_DECODE_NET=_09090_ ECO2_RESET_NET=net1283

# Lowest mask that the fix keeps: the changed nets route on M1 to M4
ECO2_TOP_LAYER := M4

.PHONY: eco2-patch eco2-route eco2-final eco2-views

# Connections of the spare cells on the released database; the changed
# nets lose their wires
eco2-patch: compact-final
	@$(STAMPED) $(ECO2_DIR)/stamps/patch '$(call compact_make,eco2-patch-stage)' \
	    $(COMPACT_RESULTS)/6_final.odb $(COMPACT_RESULTS)/6_final.sdc eco/trig_mask_eco.tcl eco/trig_mask.mk
	@grep -E "^ECO:" $(ECO2_WORK)/patch.log

eco2-patch-stage:
	mkdir -p $(ECO2_RESULTS) $(ECO2_WORK)
	cp $(RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_start.sdc
	$(PNR_SCRIPT)$(CURDIR)/eco/trig_mask_eco.tcl FLOW_VARIANT=eco2 RUN_LOG_NAME_STEM=eco2_patch \
	    $(ECO2_SETTINGS) ECO2_NETS=$(CURDIR)/$(ECO2_WORK)/changed_nets.txt \
	    ECO2_PATCHED_DEF=$(CURDIR)/$(ECO2_WORK)/patched.def > $(ECO2_WORK)/patch.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/patch.log; exit 1; }

# The changed nets routed with every other wire held as it was released,
# spliced into the patched DEF and read into the database of the variant
eco2-route: eco2-patch
	@$(STAMPED) $(ECO2_DIR)/stamps/route '$(call compact_make,eco2-route-stage)' \
	    $(ECO2_WORK)/patched.def $(ECO2_WORK)/changed_nets.txt eco/held_wiring.py eco/held_route.tcl eco/def_to_db.tcl
	@grep -E "^held|DRT-0199|Number of violations" $(ECO2_WORK)/route.log | tail -n 8

eco2-route-stage:
	python3 eco/held_wiring.py layers $(COMPACT_FINAL)/mbrc.def $(ECO2_WORK)/changed_nets.txt > $(ECO2_WORK)/start_layers.txt
	python3 eco/held_wiring.py hold $(ECO2_WORK)/patched.def $(ECO2_WORK)/changed_nets.txt $(ECO2_WORK)/scratch.def
	$(PNR_SCRIPT)$(CURDIR)/eco/held_route.tcl FLOW_VARIANT=eco2 RUN_LOG_NAME_STEM=eco2_route \
	    HELD_SCRATCH_DEF=$(CURDIR)/$(ECO2_WORK)/scratch.def HELD_ROUTED_DEF=$(CURDIR)/$(ECO2_WORK)/scratch_routed.def \
	    HELD_DRC_REPORT=$(CURDIR)/$(ECO2_WORK)/route_drc.rpt HELD_TOP_LAYER=$(ECO2_TOP_LAYER) > $(ECO2_WORK)/route.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/route.log; exit 1; }
	python3 eco/held_wiring.py splice $(ECO2_WORK)/patched.def $(ECO2_WORK)/scratch_routed.def \
	    $(ECO2_WORK)/changed_nets.txt $(ECO2_WORK)/routed.def
	python3 eco/held_wiring.py layers $(ECO2_WORK)/routed.def $(ECO2_WORK)/changed_nets.txt > $(ECO2_WORK)/routed_layers.txt
	$(PNR_SCRIPT)$(CURDIR)/eco/def_to_db.tcl FLOW_VARIANT=eco2 RUN_LOG_NAME_STEM=eco2_db \
	    DB_DEF=$(CURDIR)/$(ECO2_WORK)/routed.def DB_FILE=$(CURDIR)/$(ECO2_RESULTS)/6_1_fill.odb > $(ECO2_WORK)/db.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/db.log; exit 1; }
