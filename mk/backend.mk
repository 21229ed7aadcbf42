# MCOR back end: clock tree, routing, final database and hand-off views

# Back-end runs take 8 threads unless THREADS is given on the command line
# or in the environment. The value is passed down, because the top-level
# make exports THREADS, which a sub-make would otherwise read as given.
ifeq ($(origin BACKEND_THREADS),undefined)
BACKEND_THREADS := $(if $(filter command line environment,$(origin THREADS)),$(THREADS),8)
endif
export BACKEND_THREADS
BACKEND_RUN := THREADS=$(BACKEND_THREADS) $(OPENROAD)
BACKEND_COMMON := $(FLOW_COMMON) flow/settings_backend.tcl $(LEVEL_BACKEND_INPUTS)
CTS_INPUT ?= $(B)/scan_stitch/stitched.odb
CLOCK_ODB ?= $(B)/route/final.odb
CLOCK_DUMPS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(B)/clock/$(mode)_$(corner).txt))
CLOCK_SCALED_RULES ?= build/kit_update
CLOCK_SCALED_DUMPS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(B)/clock_scaled/$(mode)_$(corner).txt))

.PHONY: cts route post-route eco final views picture check-clock-tree check-clock-tree-margin check-clock-tree-scaled \
  check-sram-pins check-sram-pins-selftest \
  check-clock-tree-selftest

$(eval $(call stamp,cts,$(CTS_INPUT) flow/cts.tcl flow/clock_rc.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,route,$(B)/cts/cts.odb flow/route.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,eco,$(B)/route/route.odb flow/eco.tcl flow/eco_round.tcl flow/eco_repair.tcl flow/clock_rc.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,post,$(B)/route/route.odb flow/post_route.tcl flow/clock_sinks.tcl flow/clock_trim.tcl flow/eco_round.tcl flow/clock_rc.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,final,$(B)/route/post.odb flow/final.tcl $(BACKEND_COMMON)))
$(eval $(call stamp,views,$(B)/route/final.odb $(B)/route/final_slow.spef $(B)/route/final_typical.spef $(B)/route/final_fast.spef flow/views.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,clock,$(CLOCK_ODB) scripts/clock_tree_dump.tcl flow/clock_rc.tcl constraints/func.sdc constraints/shift.sdc flow/settings.tcl))
$(eval $(call stamp,clock_scaled,$(CLOCK_ODB) $(foreach rules,max nom min,$(CLOCK_SCALED_RULES)/rules.openrcx.sky130A.$(rules).calibre) scripts/clock_tree_dump.tcl flow/clock_rc.tcl constraints/func.sdc constraints/shift.sdc flow/settings.tcl))

# Clock tree and timing repair
cts: $(B)/cts/cts.odb
$(B)/cts/cts.odb: $(B)/stamps/cts.sha
	@mkdir -p $(B)/cts
	CTS_INPUT=$(CTS_INPUT) $(BACKEND_RUN) flow/cts.tcl 2>&1 | tee $(B)/cts/cts.log | grep -E "^cts|^worst|^tns|^checkpoint|Error|ERROR"

# Global route, antennas and detailed route
route: $(B)/route/route.odb
$(B)/route/route.odb: $(B)/stamps/route.sha
	@mkdir -p $(B)/route
	$(BACKEND_RUN) flow/route.tcl 2>&1 | tee $(B)/route/route.log | grep -E "^route|GRT-0018|^checkpoint|Error|ERROR"

# Post-route stage on the kit's extraction: SRAM clock pins balanced, SRAM
# pin nets over their load routed again, slew and hold repaired
post-route: $(B)/route/post.odb
$(B)/route/post.odb: $(B)/stamps/post.sha
	$(BACKEND_RUN) flow/post_route.tcl 2>&1 | tee $(B)/route/post.log | grep -E "^post_route|^eco|^checkpoint|Error|ERROR"

# Repair round on the extracted routed database, outside the main path
# until its detailed route converges in time
eco: $(B)/route/eco.odb
$(B)/route/eco.odb: $(B)/stamps/eco.sha
	$(BACKEND_RUN) flow/eco.tcl 2>&1 | tee $(B)/route/eco.log | grep -E "^eco|^checkpoint|Error|ERROR"

# Fill, final database, netlist, DEF, SPEF by corner and GDS
final: $(B)/route/final.gds
$(B)/route/final.odb $(B)/route/final.v $(B)/route/final.gds $(B)/route/final_slow.spef $(B)/route/final_typical.spef $(B)/route/final_fast.spef &: $(B)/stamps/final.sha
	FINAL_INPUT=$(B)/route/post.odb $(BACKEND_RUN) flow/final.tcl 2>&1 | tee $(B)/route/final.log | grep -E "^final|^checkpoint|Error|ERROR"

# Picture of the routed GDS for the run records
picture: $(B)/route/layout.png
$(B)/route/layout.png: $(B)/route/final.gds scripts/layout_picture.py
	$$PYTHON_EXE scripts/layout_picture.py $(B)/route/final.gds $@

# Hand-off views: LEF abstract, Liberty per corner and mode, netlist, SDC by mode
views: $(B)/stamps/views.done
$(B)/stamps/views.done: $(B)/stamps/views.sha
	@mkdir -p $(B)/views
	@for mode in func shift; do for corner in slow typical fast; do \
	  echo "views: $$mode at $$corner"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(BACKEND_RUN) flow/views.tcl > $(B)/views/$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(B)/views/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@touch $@

# Clock arrival at every flop and macro clock pin, one session for each mode
# and corner, judged against the insertion and skew limits
check-clock-tree: $(CLOCK_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(CLOCK_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc
$(B)/clock/%.txt: $(B)/stamps/clock.sha
	@mkdir -p $(B)/clock
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DUMP=$@.new \
	  $(OPENROAD) scripts/clock_tree_dump.tcl 2>&1 | tee $(B)/clock/$*.log | grep -E "^clock_tree_dump|Error|ERROR"
	@mv $@.new $@

# The same dumps against the tree's own margins, which leave room for the
# wire capacitance of the late kit update
check-clock-tree-margin: $(CLOCK_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(CLOCK_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc \
	  --max-insertion 2.9 --max-skew 0.45 --max-slew 140

# The routed tree extracted with the kit update's scaled rules, against the limits
check-clock-tree-scaled: $(CLOCK_SCALED_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(CLOCK_SCALED_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc
$(B)/clock_scaled/%.txt: $(B)/stamps/clock_scaled.sha
	@mkdir -p $(B)/clock_scaled
	CLOCK_RULES=$(CLOCK_SCALED_RULES) CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) \
	  CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DUMP=$@.new \
	  $(OPENROAD) scripts/clock_tree_dump.tcl 2>&1 | tee $(B)/clock_scaled/$*.log | grep -E "^clock_tree_dump|Error|ERROR"
	@mv $@.new $@

check-clock-tree-selftest:
	@for case in tests/cases/clock_tree/*.txt; do \
	  expected=$$(sed -n 's/^# expect \(.*\)/\1/p' $$case); \
	  options=$$(sed -n 's/^# options \(.*\)/\1/p' $$case); \
	  if $(PYTHON) scripts/clock_tree_check.py $$case --sdc tests/cases/clock_tree/clock_path_slew.sdc $$options \
	    > build/selftest_clock.log 2>&1; then \
	    echo "selftest: $$case passed, expected the failure '$$expected'"; exit 1; fi; \
	  grep -q "FAIL.*$$expected" build/selftest_clock.log || { cat build/selftest_clock.log; \
	    echo "selftest: $$case failed without '$$expected'"; exit 1; }; \
	  echo "selftest: $$case fails on '$$expected' as it should"; \
	  if [ -n "$$options" ]; then \
	    $(PYTHON) scripts/clock_tree_check.py $$case --sdc tests/cases/clock_tree/clock_path_slew.sdc \
	      > build/selftest_clock.log 2>&1 || true; \
	    if grep -q "FAIL.*$$expected" build/selftest_clock.log; then cat build/selftest_clock.log; \
	      echo "selftest: $$case fails on '$$expected' under the default limits too"; exit 1; fi; \
	    echo "selftest: $$case meets the default limits on '$$expected'"; \
	  fi; \
	done

# SRAM pin drivers and loads at the slow corner on the level's extraction,
# held to 0.8 ns of input slew and 22 fF of load on every pin, the margins
# of the released block, or to the limits on the updated kit
check-sram-pins: $(B)/route/sram_pins.txt scripts/sram_pin_summary.py
	$(PYTHON) scripts/sram_pin_summary.py $(B)/route/sram_pins.txt $(SRAM_PIN_LIMITS)
$(B)/route/sram_pins.txt: $(B)/route/final.odb $(B)/route/final_slow.spef scripts/sram_pin_table.tcl
	SRAM_PIN_ODB=$(B)/route/final.odb SRAM_PIN_SPEF=$(B)/route/final_slow.spef SRAM_PIN_TABLE=$@.new \
	  $(OPENROAD) scripts/sram_pin_table.tcl 2>&1 | tee $(B)/route/sram_pins.log | grep -E "^sram_pin_table|Error|ERROR"
	@mv $@.new $@

check-sram-pins-selftest:
	@$(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/good.txt > /dev/null \
	  || { echo "selftest: good.txt failed, expected a pass"; exit 1; }
	@for case in slow_input heavy_dout dout_just_over input_just_over shared_driver far_driver; do \
	  if $(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/$$case.txt > build/selftest_sram_pins.log 2>&1; then \
	    echo "selftest: $$case.txt passed, expected a failure"; exit 1; fi; \
	  echo "selftest: $$case.txt fails as it should"; \
	done
