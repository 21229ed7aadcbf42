# Sequence number ECO on the compact derivative

COMPACT_ECO_DIR := build/compact_eco
COMPACT_ECO_SOURCE := $(COMPACT_ECO_DIR)/source
COMPACT_ECO_PATCH := eco/sequence_number.patch
COMPACT_ECO_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) $(COMPACT_ECO_PATCH) eco/make_design.py design.json

.PHONY: compact-eco-source

$(eval $(call stamp,compact_eco_source,$(COMPACT_ECO_INPUTS),$(COMPACT_ECO_DIR)))

# Patched copy of the released sources and its design description
compact-eco-source: $(COMPACT_ECO_DIR)/design.json
$(COMPACT_ECO_DIR)/design.json: $(COMPACT_ECO_DIR)/stamps/compact_eco_source.sha
	rm -rf $(COMPACT_ECO_SOURCE)
	mkdir -p $(COMPACT_ECO_SOURCE)/rtl $(COMPACT_ECO_SOURCE)/tb $(COMPACT_ECO_SOURCE)/model
	cp rtl/*.sv $(COMPACT_ECO_SOURCE)/rtl
	cp tb/*.sv $(COMPACT_ECO_SOURCE)/tb
	cp model/*.py $(COMPACT_ECO_SOURCE)/model
	patch -p1 -s -d $(COMPACT_ECO_SOURCE) --no-backup-if-mismatch < $(COMPACT_ECO_PATCH)
	cd $(COMPACT_ECO_SOURCE)/model && $(PYTHON) check_model.py
	$(PYTHON) eco/make_design.py design.json $(COMPACT_ECO_SOURCE) $@
