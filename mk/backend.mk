# MCOR back end: clock tree, routing, final database and hand-off views

# Back-end runs take 8 threads unless THREADS is given on the command line
# or in the environment. The value is passed down, because the top-level
# make exports THREADS, which a sub-make would otherwise read as given.
ifeq ($(origin BACKEND_THREADS),undefined)
BACKEND_THREADS := $(if $(filter command line environment,$(origin THREADS)),$(THREADS),8)
endif
export BACKEND_THREADS
BACKEND_RUN := THREADS=$(BACKEND_THREADS) $(OPENROAD)
BACKEND_COMMON := $(FLOW_COMMON) flow/settings_backend.tcl
CTS_INPUT ?= build/scan_stitch/stitched.odb
CLOCK_ODB ?= build/route/final.odb
CLOCK_DUMPS := $(foreach mode,func shift,$(foreach corner,slow typical fast,build/clock/$(mode)_$(corner).txt))
CLOCK_SCALED_RULES ?= build/kit_update
CLOCK_SCALED_DUMPS := $(foreach mode,func shift,$(foreach corner,slow typical fast,build/clock_scaled/$(mode)_$(corner).txt))

.PHONY: cts route post-route eco final views picture check-clock-tree check-clock-tree-margin check-clock-tree-scaled \
  check-sram-pins check-sram-pins-selftest \
  check-clock-tree-selftest

$(eval $(call stamp,cts,$(CTS_INPUT) flow/cts.tcl flow/clock_rc.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,route,build/cts/cts.odb flow/route.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,eco,build/route/route.odb flow/eco.tcl flow/eco_round.tcl flow/eco_repair.tcl flow/clock_rc.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,post,build/route/route.odb flow/post_route.tcl flow/eco_round.tcl flow/clock_rc.tcl constraints/func.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,final,build/route/post.odb flow/final.tcl $(BACKEND_COMMON)))
$(eval $(call stamp,views,build/route/final.odb build/route/final_slow.spef build/route/final_typical.spef build/route/final_fast.spef flow/views.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_COMMON)))
$(eval $(call stamp,clock,$(CLOCK_ODB) scripts/clock_tree_dump.tcl flow/clock_rc.tcl constraints/func.sdc constraints/shift.sdc flow/settings.tcl))
$(eval $(call stamp,clock_scaled,$(CLOCK_ODB) $(foreach rules,max nom min,$(CLOCK_SCALED_RULES)/rules.openrcx.sky130A.$(rules).calibre) scripts/clock_tree_dump.tcl flow/clock_rc.tcl constraints/func.sdc constraints/shift.sdc flow/settings.tcl))

# Clock tree and timing repair
cts: build/cts/cts.odb
build/cts/cts.odb: build/stamps/cts.sha
	@mkdir -p build/cts
	CTS_INPUT=$(CTS_INPUT) $(BACKEND_RUN) flow/cts.tcl 2>&1 | tee build/cts/cts.log | grep -E "^cts|^worst|^tns|^checkpoint|Error|ERROR"

# Global route, antennas and detailed route
route: build/route/route.odb
build/route/route.odb: build/stamps/route.sha
	@mkdir -p build/route
	$(BACKEND_RUN) flow/route.tcl 2>&1 | tee build/route/route.log | grep -E "^route|GRT-0018|^checkpoint|Error|ERROR"

# Post-route stage on the kit's extraction: SRAM clock pins balanced, SRAM
# pin nets over their load routed again, slew and hold repaired
post-route: build/route/post.odb
build/route/post.odb: build/stamps/post.sha
	$(BACKEND_RUN) flow/post_route.tcl 2>&1 | tee build/route/post.log | grep -E "^post_route|^eco|^checkpoint|Error|ERROR"

# Repair round on the extracted routed database, outside the main path
# until its detailed route converges in time
eco: build/route/eco.odb
build/route/eco.odb: build/stamps/eco.sha
	$(BACKEND_RUN) flow/eco.tcl 2>&1 | tee build/route/eco.log | grep -E "^eco|^checkpoint|Error|ERROR"

# Fill, final database, netlist, DEF, SPEF by corner and GDS
final: build/route/final.gds
build/route/final.odb build/route/final.v build/route/final.gds build/route/final_slow.spef build/route/final_typical.spef build/route/final_fast.spef &: build/stamps/final.sha
	FINAL_INPUT=build/route/post.odb $(BACKEND_RUN) flow/final.tcl 2>&1 | tee build/route/final.log | grep -E "^final|^checkpoint|Error|ERROR"

# Picture of the routed GDS for the run records
picture: build/route/layout.png
build/route/layout.png: build/route/final.gds scripts/layout_picture.py
	$$PYTHON_EXE scripts/layout_picture.py build/route/final.gds $@

# Hand-off views: LEF abstract, Liberty per corner and mode, netlist, SDC by mode
views: build/stamps/views.done
build/stamps/views.done: build/stamps/views.sha
	@mkdir -p build/views
	@for mode in func shift; do for corner in slow typical fast; do \
	  echo "views: $$mode at $$corner"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(BACKEND_RUN) flow/views.tcl > build/views/$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 build/views/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@touch $@

# Clock arrival at every flop and macro clock pin, one session for each mode
# and corner, judged against the insertion and skew limits
check-clock-tree: $(CLOCK_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(CLOCK_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc
build/clock/%.txt: build/stamps/clock.sha
	@mkdir -p build/clock
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DUMP=$@.new \
	  $(OPENROAD) scripts/clock_tree_dump.tcl 2>&1 | tee build/clock/$*.log | grep -E "^clock_tree_dump|Error|ERROR"
	@mv $@.new $@

# The same dumps against the tree's own margins, which leave room for the
# wire capacitance of the late kit update
check-clock-tree-margin: $(CLOCK_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(CLOCK_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc \
	  --max-insertion 2.9 --max-skew 0.45 --max-slew 140

# The routed tree extracted with the kit update's scaled rules, against the limits
check-clock-tree-scaled: $(CLOCK_SCALED_DUMPS) scripts/clock_tree_check.py
	$(PYTHON) scripts/clock_tree_check.py $(CLOCK_SCALED_DUMPS) --sdc constraints/func.sdc constraints/shift.sdc
build/clock_scaled/%.txt: build/stamps/clock_scaled.sha
	@mkdir -p build/clock_scaled
	CLOCK_RULES=$(CLOCK_SCALED_RULES) CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) \
	  CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DUMP=$@.new \
	  $(OPENROAD) scripts/clock_tree_dump.tcl 2>&1 | tee build/clock_scaled/$*.log | grep -E "^clock_tree_dump|Error|ERROR"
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

# SRAM pin drivers and loads at the slow corner on the kit's extraction,
# held to 0.8 ns of input slew and 22 fF of dout load
check-sram-pins: build/route/sram_pins.txt scripts/sram_pin_summary.py
	$(PYTHON) scripts/sram_pin_summary.py build/route/sram_pins.txt
build/route/sram_pins.txt: build/route/final.odb build/route/final_slow.spef scripts/sram_pin_table.tcl
	SRAM_PIN_ODB=build/route/final.odb SRAM_PIN_SPEF=build/route/final_slow.spef SRAM_PIN_TABLE=$@.new \
	  $(OPENROAD) scripts/sram_pin_table.tcl 2>&1 | tee build/route/sram_pins.log | grep -E "^sram_pin_table|Error|ERROR"
	@mv $@.new $@

check-sram-pins-selftest:
	@$(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/good.txt > /dev/null \
	  || { echo "selftest: good.txt failed, expected a pass"; exit 1; }
	@for case in slow_input heavy_dout dout_just_over shared_driver far_driver; do \
	  if $(PYTHON) scripts/sram_pin_summary.py tests/cases/sram_pins/$$case.txt > build/selftest_sram_pins.log 2>&1; then \
	    echo "selftest: $$case.txt passed, expected a failure"; exit 1; fi; \
	  echo "selftest: $$case.txt fails as it should"; \
	done
