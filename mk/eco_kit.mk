# MCOR kit update ECO and the checks of the updated block

ECO_KIT_INPUT ?= build/route/final.odb
KIT_UPDATE_DIR ?= build/kit_update
ECO_KIT_RULES := $(foreach rules,max nom min,$(KIT_UPDATE_DIR)/rules.openrcx.sky130A.$(rules).calibre)
ECO_KIT_OUTPUTS := $(foreach file,final.odb final.gds final.v final_slow.spef final_typical.spef final_fast.spef func.sdc shift.sdc,build/eco_kit/$(file))
ECO_CLOCK_DUMPS := $(foreach mode,func shift,$(foreach corner,slow typical fast,build/clock_eco/$(mode)_$(corner).txt))
ECO_CELL_CHECK := $(PYTHON) scripts/eco_cell_check.py

.PHONY: eco-kit eco-picture check-eco-sram-pins check-eco-sram-pins-selftest check-eco-scan-shift check-eco-banned check-eco-kept check-eco-clock-tree check-eco-cells-selftest eco-kit-checks

$(eval $(call stamp,eco_kit,$(ECO_KIT_INPUT) $(ECO_KIT_RULES) $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/banned_cells.txt \
  flow/eco_kit.tcl flow/eco.tcl flow/eco_round.tcl flow/eco_repair.tcl flow/kit_swap.tcl flow/final.tcl $(KIT_UPDATE_DIR)/clock_rc.tcl $(KIT_UPDATE_DIR)/signal_rc.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,eco_frozen_cells,$(ECO_KIT_INPUT) scripts/eco_cell_dump.tcl))
$(eval $(call stamp,eco_cells,build/eco_kit/final.odb scripts/eco_cell_dump.tcl))
$(eval $(call stamp,clock_eco,build/eco_kit/final.odb $(ECO_KIT_RULES) scripts/clock_tree_dump.tcl constraints/func.sdc constraints/shift.sdc flow/settings.tcl))

# Swap and repair round on the frozen database with the updated rules and
# cells, then repair rounds, each on the extraction of the last routed
# result, until that extraction shows no slew, capacitance, setup or hold
# miss or ECO_KIT_ROUNDS rounds have run in all. Then fill, extraction with
# the updated rules, GDS and the SDC by mode. Repair rounds are needed
# because some of the nets routed again in the dense u_fine block come back
# far longer than their estimate. In signoff-08 the incremental global route
# took one 107 um net of the swap round 165 um away from its pins (40 fF
# estimated, 112 fF extracted), and each round left fewer such nets.
ECO_KIT_ROUNDS ?= 6
ECO_KIT_CLEAN := ^eco: after routing: 0 slew and 0 capacitance misses, setup WNS [0-9.]+ ns TNS [-0-9.]+ ns, hold WNS [0-9.]+ ns
eco-kit: build/eco_kit/final.gds
$(ECO_KIT_OUTPUTS) &: $(B)/stamps/eco_kit.sha
	@mkdir -p build/eco_kit
	ECO_INPUT=$(ECO_KIT_INPUT) ECO_DIR=build/eco_kit KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) $(BACKEND_RUN) flow/eco_kit.tcl 2>&1 \
	  | tee build/eco_kit/eco_kit.log | grep -E "^eco|^checkpoint|Error|ERROR"
	@input=build/eco_kit/eco.odb; log=build/eco_kit/eco_kit.log; \
	for round in $$(seq 2 $(ECO_KIT_ROUNDS)); do \
	  state=$$(grep '^eco: after routing:' $$log | tail -1); \
	  [ -n "$$state" ] || { echo "eco-kit: $$log has no state after routing"; exit 1; }; \
	  if echo "$$state" | grep -qE '$(ECO_KIT_CLEAN)'; then \
	    echo "eco-kit: round $$((round - 1)) left no miss, no further round"; break; fi; \
	  echo "eco-kit: round $$((round - 1)) left misses, repair round $$round"; \
	  output=build/eco_kit/round$$round.odb; log=build/eco_kit/round$$round.log; \
	  ECO_INPUT=$$input ECO_OUTPUT=$$output KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) $(BACKEND_RUN) flow/eco.tcl 2>&1 \
	    | tee $$log | grep -E "^eco|^checkpoint|Error|ERROR"; \
	  input=$$output; \
	done; \
	echo "eco-kit: $$input is the updated block"; \
	FINAL_INPUT=$$input FINAL_DIR=build/eco_kit RCX_RULES_DIR=$(KIT_UPDATE_DIR) $(BACKEND_RUN) flow/final.tcl 2>&1 \
	  | tee build/eco_kit/final.log | grep -E "^final|^checkpoint|Error|ERROR"
	cp constraints/func.sdc constraints/shift.sdc build/eco_kit/

# Picture of the updated block's GDS for the run records
eco-picture: build/eco_kit/layout.png
build/eco_kit/layout.png: build/eco_kit/final.gds scripts/layout_picture.py
	$$PYTHON_EXE scripts/layout_picture.py build/eco_kit/final.gds $@

# Cell lists of the frozen and the updated database
build/eco_kit/frozen_cells.txt: $(B)/stamps/eco_frozen_cells.sha
	@mkdir -p build/eco_kit
	ECO_DUMP_ODB=$(ECO_KIT_INPUT) ECO_DUMP=$@.new $(OPENROAD) scripts/eco_cell_dump.tcl 2>&1 | grep -E "^eco_cell_dump|Error|ERROR"
	@mv $@.new $@
build/eco_kit/final_cells.txt: $(B)/stamps/eco_cells.sha
	ECO_DUMP_ODB=build/eco_kit/final.odb ECO_DUMP=$@.new $(OPENROAD) scripts/eco_cell_dump.tcl 2>&1 | grep -E "^eco_cell_dump|Error|ERROR"
	@mv $@.new $@

# No instance of a banned master is left
check-eco-banned: build/eco_kit/final_cells.txt $(KIT_UPDATE_DIR)/banned_cells.txt
	$(ECO_CELL_CHECK) build/eco_kit/final_cells.txt --banned $(KIT_UPDATE_DIR)/banned_cells.txt --banned-count 14

# At least 85% of the frozen instances, fill and taps aside, keep their
# master, place and orientation
check-eco-kept: build/eco_kit/final_cells.txt build/eco_kit/frozen_cells.txt
	$(ECO_CELL_CHECK) build/eco_kit/final_cells.txt --frozen build/eco_kit/frozen_cells.txt --min-kept 85

# Clock arrival on the updated parasitics, one session for each mode and corner
check-eco-clock-tree: $(ECO_CLOCK_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(ECO_CLOCK_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc \
	  --max-insertion 3.2 --max-skew 0.6
build/clock_eco/%.txt: $(B)/stamps/clock_eco.sha
	@mkdir -p build/clock_eco
	CLOCK_ODB=build/eco_kit/final.odb CLOCK_RULES=$(KIT_UPDATE_DIR) CLOCK_MODE=$(word 1,$(subst _, ,$*)) \
	  CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DUMP=$@.new \
	  $(OPENROAD) scripts/clock_tree_dump.tcl 2>&1 | tee build/clock_eco/$*.log | grep -E "^clock_tree_dump|Error|ERROR"
	@mv $@.new $@

# SRAM pin drivers and loads of the updated block at the slow corner on the
# scaled rules, held to the limits that the frozen block's 0.8 ns and 22 fF
# margins were set for: 1.0 ns of input slew and 27.56 fF of pin load
check-eco-sram-pins: build/eco_kit/sram_pins.txt scripts/sram_pin_summary.py
	$(PYTHON) scripts/sram_pin_summary.py build/eco_kit/sram_pins.txt --max-slew 1.0 --max-load 27.56
build/eco_kit/sram_pins.txt: build/eco_kit/final.odb build/eco_kit/final_slow.spef scripts/sram_pin_table.tcl
	SRAM_PIN_ODB=build/eco_kit/final.odb SRAM_PIN_SPEF=build/eco_kit/final_slow.spef SRAM_PIN_TABLE=$@.new \
	  $(OPENROAD) scripts/sram_pin_table.tcl 2>&1 | tee build/eco_kit/sram_pins.log | grep -E "^sram_pin_table|Error|ERROR"
	@mv $@.new $@

# The good case passes the updated limits, each case over them fails, and
# the cases made for the frozen margins (0.85 ns, 23.1 fF, 22.004 fF) pass them
check-eco-sram-pins-selftest:
	@mkdir -p build
	@limits="--max-slew 1.0 --max-load 27.56"; \
	$(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/good.txt $$limits > build/selftest_eco_sram_pins.log 2>&1 \
	  || { cat build/selftest_eco_sram_pins.log; echo "selftest: good.txt failed the updated limits"; exit 1; }; \
	for case in slow_input_eco heavy_dout_eco; do \
	  if $(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/$$case.txt $$limits > build/selftest_eco_sram_pins.log 2>&1; then \
	    echo "selftest: $$case.txt passed, expected a failure"; exit 1; fi; \
	  echo "selftest: $$case.txt fails the updated limits as it should"; \
	done; \
	for case in slow_input heavy_dout input_just_over; do \
	  $(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/$$case.txt $$limits > build/selftest_eco_sram_pins.log 2>&1 \
	    || { cat build/selftest_eco_sram_pins.log; echo "selftest: $$case.txt failed the updated limits"; exit 1; }; \
	  echo "selftest: $$case.txt meets the updated limits"; \
	done

# Shift a pattern through every chain of the updated netlist; the script's
# selftest (check-scan-shift-selftest) cuts links in the frozen netlist
check-eco-scan-shift: build/eco_kit/final.v build/scan_stitch/chains.txt
	$(PYTHON) scripts/scan_shift_check.py --netlist build/eco_kit/final.v --out build/eco_kit/shift

# Each bad case must fail with its expected message, and the good one pass
check-eco-cells-selftest:
	@mkdir -p build
	@cases=tests/cases/eco_cells; \
	$(ECO_CELL_CHECK) $$cases/good.dump --banned $$cases/banned.txt --banned-count 14 --frozen $$cases/frozen.dump \
	  > build/selftest_eco_cells.log 2>&1 || { cat build/selftest_eco_cells.log; echo "selftest: $$cases/good.dump failed"; exit 1; }; \
	echo "selftest: $$cases/good.dump passes as it should"; \
	for case in $$cases/*.dump; do \
	  expected=$$(sed -n 's/^# expect \(.*\)/\1/p' $$case); \
	  [ -n "$$expected" ] || continue; \
	  if $(ECO_CELL_CHECK) $$case --banned $$cases/banned.txt --banned-count 14 --frozen $$cases/frozen.dump \
	    > build/selftest_eco_cells.log 2>&1; then \
	    echo "selftest: $$case passed, expected the failure '$$expected'"; exit 1; fi; \
	  grep -q "FAIL.*$$expected" build/selftest_eco_cells.log || { cat build/selftest_eco_cells.log; \
	    echo "selftest: $$case failed without '$$expected'"; exit 1; }; \
	  echo "selftest: $$case fails on '$$expected' as it should"; \
	done

# Every own check of the updated block, each run even after another failed.
# Make passes no -o to a sub-make, so the frozen input and the ECO's outputs
# are named old here, to avoid a check rebuilding the route and the ECO.
ECO_KIT_KEEP := $(foreach file,$(ECO_KIT_INPUT) $(ECO_KIT_OUTPUTS),-o $(file))
eco-kit-checks:
	@failed=""; \
	for check in check-eco-cells-selftest check-eco-banned check-eco-kept check-eco-clock-tree check-eco-sram-pins check-eco-sram-pins-selftest check-eco-scan-shift; do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $(ECO_KIT_KEEP) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-kit-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-kit-checks: every check passed"
