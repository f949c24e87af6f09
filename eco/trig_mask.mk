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
