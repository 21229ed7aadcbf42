# MCOR hand-off to chip integration

HANDOFF_ECO_INPUT ?= build/eco_kit
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := mcor.lef mcor.v \
  $(foreach mode,$(HANDOFF_MODES),mcor_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),mcor_$(mode)_$(corner).lib))

# Scripts named in each manifest
HANDOFF_FROZEN_SCRIPTS := flow/settings.tcl flow/settings_backend.tcl flow/load.tcl flow/signal_rc.tcl flow/clock_rc.tcl \
  flow/synth.tcl flow/outline.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/taps.tcl flow/place_global.tcl \
  flow/place_repair.tcl flow/place_detail.tcl flow/scan_stitch.tcl flow/cts.tcl flow/route.tcl flow/post_route.tcl \
  flow/eco_round.tcl flow/final.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc
HANDOFF_COMPACT_SCRIPTS := $(filter-out flow/outline.tcl,$(HANDOFF_FROZEN_SCRIPTS)) flow/settings_compact.tcl \
  flow/outline_compact.tcl scripts/kit_update.py
HANDOFF_ECO_SCRIPTS := scripts/kit_update.py flow/eco_kit.tcl flow/eco_round.tcl flow/eco_repair.tcl flow/kit_swap.tcl flow/eco.tcl \
  flow/final.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: handoff handoff-eco handoff-compact

# Copy one block's files into FOLDER.new, write its manifest, then move it
# into place. Arguments: folder, views folder, routed folder, title, scripts.
define handoff_folder
	@rm -rf $(1).new $(1).manifest && mkdir -p $(1).new
	@echo "handoff: $(4) from $(3) and $(2) into $(1)"
	cp $(3)/final.gds $(1).new/mcor.gds
	cp $(addprefix $(2)/,$(HANDOFF_VIEWS)) $(1).new/
	@for corner in $(HANDOFF_CORNERS); do cp $(3)/final_$$corner.spef $(1).new/mcor_$$corner.spef; done
	@cd $(1).new && for file in *; do [ -s $$file ] || { echo "handoff: $$file is empty"; exit 1; }; done
	@{ echo "MCOR hand-off, $(4)"; \
	  if ! commit=$$(git rev-parse HEAD 2> /dev/null); then echo "Source commit unknown, not a git checkout"; \
	  elif ! changes=$$(git status --porcelain -- $(5) mk Makefile 2> /dev/null); then \
	    echo "Source commit $$commit, flow changes unknown"; \
	  elif [ -n "$$changes" ]; then echo "Source commit $$commit, with uncommitted flow changes"; \
	  else echo "Source commit $$commit"; fi; \
	  echo "Made by make from $(3) and $(2) at $$(date -u +'%Y-%m-%d %H:%M') UTC"; \
	  echo; echo "Files (sha256)"; \
	  (cd $(1).new && sha256sum *); \
	  echo; echo "Flow scripts (sha256)"; \
	  sha256sum $(5); \
	} > $(1).manifest
	@mv $(1).manifest $(1).new/MANIFEST && rm -rf $(1) && mv $(1).new $(1)
	@echo "handoff: $(1)/MANIFEST lists $$(ls $(1) | grep -vc MANIFEST) files"
endef

# Frozen block, from the routed database and the views
handoff: build/handoff/mcor/MANIFEST
build/handoff/mcor/MANIFEST: $(B)/stamps/views.done build/route/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),build/route/final_$(corner).spef) $(HANDOFF_FROZEN_SCRIPTS) mk/handoff.mk
	$(call handoff_folder,build/handoff/mcor,build/views,build/route,frozen block,$(HANDOFF_FROZEN_SCRIPTS))

# Updated block, from the kit update ECO. Its views are written in sessions
# of their own, with the SDC copied beside the ECO database.
HANDOFF_ECO_FILES := $(foreach file,final.odb final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(mode).sdc),$(HANDOFF_ECO_INPUT)/$(file))
$(eval $(call stamp,views_eco,$(HANDOFF_ECO_FILES) flow/views.tcl $(BACKEND_COMMON)))
build/views_eco/views.done: $(B)/stamps/views_eco.sha
	@mkdir -p build/views_eco
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "views: $$mode at $$corner, updated block"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_INPUT=$(HANDOFF_ECO_INPUT) VIEW_OUTPUT=build/views_eco \
	    VIEW_SDC_DIR=$(HANDOFF_ECO_INPUT) $(BACKEND_RUN) flow/views.tcl > build/views_eco/$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 build/views_eco/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@touch $@

handoff-eco: build/handoff/mcor_eco/MANIFEST
build/handoff/mcor_eco/MANIFEST: $(HANDOFF_ECO_SCRIPTS) mk/handoff.mk build/views_eco/views.done
	$(call handoff_folder,build/handoff/mcor_eco,build/views_eco,$(HANDOFF_ECO_INPUT),updated block after the kit update ECO,$(HANDOFF_ECO_SCRIPTS))

# Compact derivative, from its own routed database and views
handoff-compact: compact-views
	$(MAKE) --no-print-directory build/handoff/mcor_compact/MANIFEST
build/handoff/mcor_compact/MANIFEST: build/compact/stamps/views.done build/compact/route/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),build/compact/route/final_$(corner).spef) $(HANDOFF_COMPACT_SCRIPTS) mk/handoff.mk
	$(call handoff_folder,build/handoff/mcor_compact,build/compact/views,build/compact/route,compact derivative on the updated kit,$(HANDOFF_COMPACT_SCRIPTS))

# Every expected file is present and matches its manifest line
HANDOFF_FILES := MANIFEST mcor.gds $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),mcor_$(corner).spef)
HANDOFF_FOLDER ?= build/handoff/mcor
.PHONY: check-handoff check-handoff-eco check-handoff-selftest
check-handoff-eco:
	$(MAKE) --no-print-directory check-handoff HANDOFF_FOLDER=build/handoff/mcor_eco

check-handoff:
	@sums=$$(mktemp); trap 'rm -f $$sums' EXIT; \
	cd $(HANDOFF_FOLDER) || { echo "check-handoff: FAIL no folder $(HANDOFF_FOLDER)"; exit 1; }; \
	for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "check-handoff: FAIL $(HANDOFF_FOLDER)/$$file missing or empty"; exit 1; }; done; \
	extra=$$(ls | grep -vxF "$$(printf '%s\n' $(HANDOFF_FILES))" || true); \
	[ -z "$$extra" ] || { echo "check-handoff: FAIL files outside the manifest: $$extra"; exit 1; }; \
	sed -n '/^Files (sha256)$$/,/^$$/p' MANIFEST | grep -E '^[0-9a-f]{64}  ' > $$sums || true; \
	[ $$(wc -l < $$sums) -eq $$(( $(words $(HANDOFF_FILES)) - 1 )) ] \
	  || { echo "check-handoff: FAIL the manifest lists $$(wc -l < $$sums) files"; exit 1; }; \
	sha256sum --quiet --strict -c $$sums || { echo "check-handoff: FAIL checksum mismatch"; exit 1; }; \
	echo "check-handoff: $(HANDOFF_FOLDER) holds the $(words $(HANDOFF_FILES)) expected files and matches its manifest"

# A small folder that passes, then one bad copy of it for each failure
check-handoff-selftest:
	@base=build/handoff_selftest; rm -rf $$base && mkdir -p $$base/good; \
	for file in $(filter-out MANIFEST,$(HANDOFF_FILES)); do echo "$$file" > $$base/good/$$file; done; \
	(cd $$base/good && { echo "MCOR hand-off, selftest"; echo; echo "Files (sha256)"; sha256sum *; echo; \
	  echo "Flow scripts (sha256)"; } > ../MANIFEST && mv ../MANIFEST MANIFEST); \
	$(MAKE) --no-print-directory check-handoff HANDOFF_FOLDER=$$base/good > $$base/good.log 2>&1 \
	  || { cat $$base/good.log; echo "selftest: the good folder failed"; exit 1; }; \
	echo "selftest: the good folder passes as it should"; \
	for case in changed:mismatch missing:missing extra:outside unlisted:lists; do \
	  name=$${case%%:*}; expected=$${case#*:}; cp -r $$base/good $$base/$$name; \
	  case $$name in \
	    changed) echo x >> $$base/$$name/mcor.lef;; \
	    missing) rm $$base/$$name/mcor_func_fast.lib;; \
	    extra) echo x > $$base/$$name/notes.txt;; \
	    unlisted) sed -i '/  mcor.gds$$/d' $$base/$$name/MANIFEST;; \
	  esac; \
	  if $(MAKE) --no-print-directory check-handoff HANDOFF_FOLDER=$$base/$$name > $$base/$$name.log 2>&1; then \
	    echo "selftest: $$name passed, expected the failure '$$expected'"; exit 1; fi; \
	  grep -q "FAIL.*$$expected" $$base/$$name.log || { cat $$base/$$name.log; \
	    echo "selftest: $$name failed without '$$expected'"; exit 1; }; \
	  echo "selftest: $$name fails on '$$expected' as it should"; \
	done

# Metal-only ECO of the compact derivative, from the ECO's routed database.
# Its views are written on the derivative's settings, one session a mode and
# corner, with the constraints of the flow.
HANDOFF_COMPACT_ECO_INPUT := build/compact_eco/route
HANDOFF_COMPACT_ECO_FILES := $(foreach file,final.odb final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef), \
  $(HANDOFF_COMPACT_ECO_INPUT)/$(file))
HANDOFF_COMPACT_ECO_SCRIPTS = $(sort $(wildcard eco/*.patch flow/eco_compact*.tcl)) flow/final.tcl flow/views.tcl \
  flow/settings_compact.tcl constraints/func.sdc constraints/shift.sdc
build/views_compact_eco/views.done: $(HANDOFF_COMPACT_ECO_FILES) flow/views.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p build/views_compact_eco
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "views: $$mode at $$corner, compact derivative after the metal-only ECO"; \
	  MCOR_LEVEL=mcor_compact BUILD_DIR=build/compact VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    VIEW_INPUT=$(HANDOFF_COMPACT_ECO_INPUT) VIEW_OUTPUT=build/views_compact_eco \
	    THREADS=$(COMPACT_BACKEND_THREADS) $(OPENROAD) flow/views.tcl > build/views_compact_eco/$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 build/views_compact_eco/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@touch $@

.PHONY: handoff-compact-eco
handoff-compact-eco: build/handoff/mcor_compact_eco/MANIFEST
build/handoff/mcor_compact_eco/MANIFEST: build/views_compact_eco/views.done $(HANDOFF_COMPACT_ECO_SCRIPTS) mk/handoff.mk
	$(call handoff_folder,build/handoff/mcor_compact_eco,build/views_compact_eco,$(HANDOFF_COMPACT_ECO_INPUT),compact derivative after the metal-only ECO,$(HANDOFF_COMPACT_ECO_SCRIPTS))
