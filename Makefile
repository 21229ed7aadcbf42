# MCOR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
export THREADS
PYTHON ?= python3
OPENROAD := openroad -no_init -exit
# Checks that the sign-off command runs side by side. Six leave room for
# the eight threads of the kit update ECO, which runs at the same time.
SIGNOFF_JOBS ?= 6

# Level and its build folder. The compact derivative builds into
# build/compact on the kit update's cells and rules, through the targets
# named compact-*.
LEVEL ?= mcor
ifeq ($(LEVEL),mcor_compact)
B ?= build/compact
LEVEL_INPUTS := flow/settings_compact.tcl $(foreach file,banned_cells.txt setRC.tcl signal_rc.tcl clock_rc.tcl \
  $(foreach rules,max nom min,rules.openrcx.sky130A.$(rules).calibre),build/kit_update/$(file))
OUTLINE_FIXED := flow/outline_compact.tcl
LEVEL_BACKEND_INPUTS := flow/settings_backend_compact.tcl
SRAM_PIN_LIMITS := --max-slew 1.0 --max-load 27.56
SIGNOFF_CONFIG := signoff/mcor_compact.toml
DETAIL_INPUT := $(B)/place/spares.odb
SPARE_FACTS := $(B)/place/spares.json
else ifeq ($(LEVEL),mcor)
B ?= build
LEVEL_INPUTS :=
LEVEL_BACKEND_INPUTS :=
OUTLINE_FIXED := $(wildcard flow/outline_fixed.tcl)
SRAM_PIN_LIMITS :=
SIGNOFF_CONFIG := signoff/mcor.toml
DETAIL_INPUT := $(B)/place/repaired.odb
SPARE_FACTS :=
else
$(error unknown LEVEL $(LEVEL))
endif
export MCOR_LEVEL := $(LEVEL)
export BUILD_DIR := $(B)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
export RTL_FILES
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/signal_rc.tcl $(LEVEL_INPUTS)
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS := $(foreach master,$(SRAM_MASTERS),build/kit/$(master).lib build/kit/$(master).fast.lib build/kit/$(master).lef)
SYNTH_VIEWS := $(foreach master,$(SRAM_MASTERS),build/kit/$(master).lib)

.PHONY: reset-x-check formal formal-selftest own-checks signoff signoff-frozen signoff-eco all synth floorplan pdn scan taps place report ci ci-flow ci-level ci-function ci-mcor ci-compact check-flow \
  check-floorplan check-floorplan-selftest signoff-early clean FORCE

all: place

# Content stamps. A stage reruns when the content of its inputs changes, not
# their dates, because a fresh checkout lays every file anew. The new sum
# takes the shell's process number, so that two makes side by side never
# write the same file.
define stamp
$(or $(3),$(B))/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $(1) inputs changed"; fi
endef

include mk/cases.mk
include mk/scan.mk
include mk/backend.mk
include mk/kit_update.mk
include mk/eco_kit.mk
include mk/compact_eco_layout.mk
include mk/handoff.mk
include mk/compact_eco.mk

# Compact derivative: a target of the flow for it as compact-TARGET, after
# the kit's SRAM views and the kit update's files. Its back end takes six
# threads, so that it can run beside the released block's eight.
COMPACT_BACKEND_THREADS ?= 6
compact-%: $(KIT_VIEWS) $(KIT_UPDATE_FILES)
	$(MAKE) --no-print-directory LEVEL=mcor_compact BACKEND_THREADS=$(COMPACT_BACKEND_THREADS) $*

$(eval $(call stamp,kit,flow/kit_views.py,build))
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/cell_report.py $(SYNTH_VIEWS) $(LEVEL_INPUTS)))
$(eval $(call stamp,outline,$(B)/synth/mcor.v flow/outline.tcl $(FLOW_COMMON)))
$(eval $(call stamp,floorplan,$(B)/synth/mcor.v $(B)/floorplan/outline.tcl $(OUTLINE_FIXED) flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pdn,$(B)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan,$(B)/pdn/pdn.odb flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,taps,$(B)/scan/scan.odb flow/taps.tcl $(FLOW_COMMON)))
$(eval $(call stamp,global,$(B)/taps/taps.odb flow/place_global.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call stamp,repair,$(B)/place/global.odb flow/place_repair.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call stamp,spares,$(B)/place/repaired.odb flow/spares.tcl flow/spare_areas.tcl $(FLOW_COMMON)))
$(eval $(call stamp,detail,$(DETAIL_INPUT) flow/place_detail.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call stamp,report,$(B)/place/final.odb flow/report.tcl flow/layout_image.py constraints/func.sdc $(FLOW_COMMON)))

# SRAM views for the tools
$(KIT_VIEWS) &: build/stamps/kit.sha
	$(PYTHON) flow/kit_views.py build/kit

# Synthesis and the cell report by unit
synth: $(B)/synth/mcor.v
$(B)/synth/mcor.v: $(B)/stamps/synth.sha
	@mkdir -p $(B)/synth
	yosys -c flow/synth.tcl -l $(B)/synth/synth.log > /dev/null
	$(PYTHON) flow/cell_report.py $(B)/synth/stat.json mcor $(B)/synth/cells.txt

# Outline from the synthesized area
$(B)/floorplan/outline.tcl: $(B)/stamps/outline.sha
	@mkdir -p $(B)/floorplan
	$(OPENROAD) flow/outline.tcl 2>&1 | tee $(B)/floorplan/outline.log | grep -E "^outline|Error"

# Physical stages, one checkpoint each
floorplan: $(B)/floorplan/floorplan.odb
$(B)/floorplan/floorplan.odb: $(B)/stamps/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/floorplan/floorplan.log | grep -E "^macro|^checkpoint|Error|ERROR"

pdn: $(B)/pdn/pdn.odb
$(B)/pdn/pdn.odb: $(B)/stamps/pdn.sha
	@mkdir -p $(B)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/pdn/pdn.log | grep -E "^pdn|^checkpoint|Error|ERROR"

scan: $(B)/scan/scan.odb
$(B)/scan/scan.odb: $(B)/stamps/scan.sha
	@mkdir -p $(B)/scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/scan/scan.log | grep -E "^scan|^checkpoint|Error|ERROR"

taps: $(B)/taps/taps.odb
$(B)/taps/taps.odb: $(B)/stamps/taps.sha
	@mkdir -p $(B)/taps
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(B)/taps/taps.log | grep -E "TAP-|^checkpoint|Error|ERROR"

$(B)/place/global.odb: $(B)/stamps/global.sha
	@mkdir -p $(B)/place
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(B)/place/global.log | grep -E "GPL-10|^checkpoint|Error|ERROR"

$(B)/place/repaired.odb: $(B)/stamps/repair.sha
	$(OPENROAD) flow/place_repair.tcl 2>&1 | tee $(B)/place/repair.log | grep -E "RSZ-|^worst|^tns|^checkpoint|Error|ERROR"

# Spare cell clusters of a level that has them, after repair and before
# legalization
$(B)/place/spares.odb: $(B)/stamps/spares.sha
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(B)/place/spares.log | grep -E "^spares: [0-9]|^checkpoint|Error|ERROR"

$(B)/place/final.odb: $(B)/stamps/detail.sha
	$(OPENROAD) flow/place_detail.tcl 2>&1 | tee $(B)/place/detail.log | grep -E "DPL-|^checkpoint|Error|ERROR"

place: report
report: $(B)/place/report.txt
$(B)/place/report.txt: $(B)/stamps/report.sha
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(B)/place/report.log | grep -E "^report|Error|ERROR"
	sed -n '/Final congestion report/,/^Total/p' $(B)/place/report.log | tee -a $@

# Flow checks on the globally placed design, one run for each mode
check-flow: $(B)/place/check_func.log $(B)/place/check_shift.log
$(B)/place/check_%.log: $(B)/place/global.odb flow/check_flow.tcl constraints/%.sdc $(FLOW_COMMON)
	CHECK_MODE=$* $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $@.new | grep -E "^check_flow|Error|ERROR"
	@if grep -E "^Warning|\[(WARNING|ERROR) (STA|ODB|DPL|PSM|PDN|ORD)-[0-9]+\]" $@.new; then \
	  echo "check-flow: the tools warned in $*, see $@.new"; exit 1; fi
	@grep -q "^check_flow: pass" $@.new
	@mv $@.new $@

# Floorplan and scan targets
check-floorplan: $(B)/place/floorplan.json $(SPARE_FACTS)
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) $(B)/place/floorplan.json $(addprefix --spares ,$(SPARE_FACTS))
$(B)/place/floorplan.json: $(B)/place/global.odb flow/floorplan_report.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/floorplan_report.tcl 2>&1 | tee $(B)/place/floorplan_report.log | grep -E "^floorplan_report|Error|ERROR"

# Spare cells as detailed placement left them
$(B)/place/spares.json: $(B)/place/final.odb flow/spare_report.tcl flow/spare_areas.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/spare_report.tcl 2>&1 | tee $(B)/place/spare_report.log | grep -E "^spare_report|Error|ERROR"

check-floorplan-selftest:
	@for case in tests/cases/floorplan/*.json; do \
	  expected=$$(sed -n 's/.*"expect": *"\([^"]*\)".*/\1/p' $$case); \
	  level=$$(sed -n 's/.*"level": *"\([^"]*\)".*/\1/p' $$case); \
	  if $(PYTHON) scripts/check_floorplan.py --level $$level $$case > build/selftest.log 2>&1; then \
	    echo "selftest: $$case passed, expected the failure '$$expected'"; exit 1; fi; \
	  grep -q "FAIL.*$$expected" build/selftest.log || { cat build/selftest.log; \
	    echo "selftest: $$case failed without '$$expected'"; exit 1; }; \
	  echo "selftest: $$case fails on '$$expected' as it should"; \
	done

# Cores of each sign-off run in CI
CI_SIGNOFF_JOBS ?= 3

signoff-early: $(B)/place/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/global.odb --out $(B)/signoff-early -j $(CI_SIGNOFF_JOBS)

# Continuous integration through global placement
ci-flow: check-floorplan-selftest ci-level
ci-level: check-flow check-floorplan signoff-early

# CI runs the function checks and the flow of each level side by side, at
# most three jobs at a time. OpenROAD takes THREADS cores and each sign-off
# run CI_SIGNOFF_JOBS, so that CI stays within about ten cores. Each part
# logs to build/ci/PART.log, which is printed when the part ends, and CI
# fails at the end if any part failed. The SRAM views and the kit update's
# files are made first, because both levels read them.
CI_PARTS := function mcor compact
ci: $(KIT_VIEWS) $(KIT_UPDATE_FILES)
	@rm -rf build/ci
	@mkdir -p build/ci
	@echo "ci: $(CI_PARTS) side by side, logs in build/ci"
	@$(MAKE) --no-print-directory -j3 $(addprefix ci-part-,$(CI_PARTS)) || \
	  { echo "ci: failed:" $$(cd build/ci && grep -l failed *.result | sed 's/\.result$$//'); exit 1; }
	@echo "ci: every part passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(CI_SIGNOFF_JOBS)
	$(MAKE) --no-print-directory compact-eco-source
	signoff run signoff/mcor_compact_eco.toml --only design,bench,coverage,mutants --out build/signoff-ci-compact-eco \
	  -j $(CI_SIGNOFF_JOBS)
ci-mcor: ci-flow

# The derivative's early run comes last, when the other parts have ended,
# and takes six cores
ci-compact:
	@$(MAKE) --no-print-directory CI_SIGNOFF_JOBS=6 compact-ci-level

# Stamp each line of the part's log with the time, to show where CI spends it
ci-part-%:
	@echo "ci: $* started"
	@start=$$(date +%s); result=passed; \
	$(MAKE) --no-print-directory ci-$* 2>&1 | while IFS= read -r line; do printf '%(%T)T %s\n' -1 "$$line"; done \
	  > build/ci/$*.log || result=failed; \
	seconds=$$(( $$(date +%s) - start )); \
	echo $$result > build/ci/$*.result; \
	echo "ci: $* $$result after $$((seconds / 60)) min $$((seconds % 60)) s, build/ci/$*.log:"; \
	cat build/ci/$*.log; \
	echo "ci: end of the $* log, $$result"; \
	[ $$result = passed ]

# Checks of our own that the sign-off command does not make
reset-x-check:
	bash scripts/reset_x_check.sh

# Crossing proof. SBY reads the file list relative to the folder it runs in.
FORMAL_FILES := formal/fifo.sby formal/fifo_crossing.sv formal/fifo_crossing_formal.sv formal/crossing_models.v \
  formal/clock_gate_cell.sv formal/clock_events.v rtl/mcor_ingest.sv rtl/mcor_fifo_read.sv rtl/mcor_sync.sv \
  rtl/mcor_reset_sync.sv rtl/mcor_clock_gate.sv

formal: build/formal/fifo_prove/PASS build/formal/fifo_handshake/PASS build/formal/fifo_cover/PASS
build/formal/fifo_%/PASS: $(FORMAL_FILES)
	@mkdir -p build/formal
	cd formal && sby -f -d ../build/formal/fifo_$* fifo.sby $*

formal-selftest:
	bash formal/selftest.sh

OWN_CHECKS := check-floorplan check-clock-tree check-clock-tree-margin check-clock-tree-scaled check-clock-tree-selftest \
  check-sram-pins check-sram-pins-selftest check-scan-shift check-scan-shift-selftest reset-x-check \
  formal formal-selftest check-kit-update check-kit-update-selftest check-handoff check-handoff-selftest
own-checks: $(OWN_CHECKS)

# Own checks of the updated block after the kit update ECO
ECO_OWN_CHECKS := check-kit-swap check-eco-cells-selftest check-eco-banned check-eco-kept check-eco-clock-tree \
  check-eco-sram-pins check-eco-sram-pins-selftest check-eco-scan-shift check-handoff-eco
SIGNOFF_ECO_CONFIG := signoff/mcor_eco.toml

# Full rebuild of the four levels to GDS, the whole sign-off of each and
# every own check, outside CI. Three jobs run side by side in one make: the
# compact derivative from the start and its metal-only ECO after it, and the
# frozen block's sign-off while the kit update ECO builds the updated block
# from the frozen final database. Every check runs even after another has failed, and the target
# fails at the end if any did. Each level writes the checks that failed
# into build/signoff/.
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/frozen.result build/signoff/eco.result build/signoff/compact.result build/signoff/compact_eco.result
	$(MAKE) --no-print-directory -j3 signoff-frozen signoff-eco signoff-compact-levels
	@failed="$$(cat build/signoff/frozen.result build/signoff/eco.result build/signoff/compact.result \
	  build/signoff/compact_eco.result)"; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:" $$failed; exit 1; fi; \
	echo "make signoff: every check of the four levels passed"

# The compact derivative, then its metal-only ECO on its final database
signoff-compact-levels:
	$(MAKE) --no-print-directory signoff-compact
	$(MAKE) --no-print-directory signoff-compact-eco

# Frozen block: views, picture, hand-off, sign-off with --record, own checks
signoff-frozen: views picture handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/mcor --record -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "$$failed" > build/signoff/frozen.result; \
	echo "signoff-frozen: failed:$${failed:- none}"

# Updated block: kit update, ECO, views, picture, hand-off, sign-off with
# --record, own checks. Make passes no -o to a sub-make, so the own checks
# name the frozen input and the ECO's outputs old.
signoff-eco: eco-kit eco-picture handoff-eco
	@failed=""; \
	signoff run $(SIGNOFF_ECO_CONFIG) --out build/signoff/mcor_eco --record -j $(SIGNOFF_JOBS) || failed="$$failed signoff-eco"; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $(ECO_KIT_KEEP) $$check || failed="$$failed $$check"; \
	done; \
	echo "$$failed" > build/signoff/eco.result; \
	echo "signoff-eco: failed:$${failed:- none}"

# Compact derivative: its flow to GDS, views, picture and hand-off, then its
# sign-off with --record and its own checks. A stop in its flow is recorded
# as a failure of the level and does not stop the released blocks.
COMPACT_OWN_CHECKS := check-floorplan check-floorplan-selftest check-banned check-clock-tree check-clock-tree-selftest \
  check-sram-pins check-sram-pins-selftest check-scan-shift check-scan-shift-selftest reset-x-check
SIGNOFF_COMPACT_CONFIG := signoff/mcor_compact.toml
signoff-compact: $(KIT_VIEWS) $(KIT_UPDATE_FILES)
	@failed=""; flow=built; \
	{ $(MAKE) --no-print-directory handoff-compact && $(MAKE) --no-print-directory compact-picture; } \
	  || { failed="compact-flow"; flow=stopped; }; \
	signoff run $(SIGNOFF_COMPACT_CONFIG) --out build/signoff/mcor_compact --record -j $(SIGNOFF_JOBS) || failed="$$failed signoff-compact"; \
	if [ $$flow = stopped ]; then \
	  echo "signoff-compact: the flow stopped, so no own check was run; each counts as failed"; \
	  failed="$$failed $(addprefix compact-,$(COMPACT_OWN_CHECKS)) check-handoff-compact"; \
	else \
	  for check in $(COMPACT_OWN_CHECKS); do \
	    echo "own check: compact $$check"; \
	    $(MAKE) --no-print-directory compact-$$check || failed="$$failed compact-$$check"; \
	  done; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FOLDER=build/handoff/mcor_compact || failed="$$failed check-handoff-compact"; \
	fi; \
	echo "$$failed" > build/signoff/compact.result; \
	echo "signoff-compact: failed:$${failed:- none}"

# No instance of a banned master in a level built on the updated kit
check-banned: $(B)/route/final_cells.txt build/kit_update/banned_cells.txt
	$(PYTHON) scripts/eco_cell_check.py $(B)/route/final_cells.txt --banned build/kit_update/banned_cells.txt --banned-count 14
$(B)/route/final_cells.txt: $(B)/route/final.odb scripts/eco_cell_dump.tcl
	ECO_DUMP_ODB=$(B)/route/final.odb ECO_DUMP=$@.new $(OPENROAD) scripts/eco_cell_dump.tcl 2>&1 | grep -E "^eco_cell_dump|Error|ERROR"
	@mv $@.new $@

clean:
	rm -rf $(B)/synth $(B)/floorplan $(B)/pdn $(B)/scan $(B)/taps $(B)/place $(B)/scan_stitch $(B)/cts $(B)/route $(B)/clock $(B)/views $(B)/stamps

FORCE:
