# Scan chains and the shift simulation

.PHONY: scan-stitch check-scan-shift check-scan-shift-selftest

$(eval $(call stamp,scan_stitch,$(B)/place/final.odb flow/scan_stitch.tcl constraints/func.sdc $(FLOW_COMMON)))

# Stitch the chains in placement order
scan-stitch: $(B)/scan_stitch/stitched.odb
$(B)/scan_stitch/stitched.odb $(B)/scan_stitch/stitched.v $(B)/scan_stitch/chains.txt $(B)/scan_stitch/order.txt &: $(B)/stamps/scan_stitch.sha
	@mkdir -p $(B)/scan_stitch
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(B)/scan_stitch/stitch.log | grep -E "^scan_stitch|^checkpoint|Error|ERROR"

# Shift a pattern through every chain of the final netlist
check-scan-shift: $(B)/route/final.v $(B)/scan_stitch/chains.txt
	$(PYTHON) scripts/scan_shift_check.py --netlist $(B)/route/final.v --chains $(B)/scan_stitch/chains.txt \
	  --order $(B)/scan_stitch/order.txt --out $(B)/scan_stitch/shift

# Each case cuts one link and must fail on the chain that it names
check-scan-shift-selftest: $(B)/route/final.v $(B)/scan_stitch/chains.txt $(B)/scan_stitch/order.txt
	@for case in tests/cases/scan/*.json; do \
	  cut=$$(sed -n 's/.*"cut": *"\([^"]*\)".*/\1/p' $$case); \
	  expected=$$(sed -n 's/.*"expect": *"\([^"]*\)".*/\1/p' $$case); \
	  name=$$(basename $$case .json); \
	  if $(PYTHON) scripts/scan_shift_check.py --netlist $(B)/route/final.v --chains $(B)/scan_stitch/chains.txt \
	    --order $(B)/scan_stitch/order.txt --cut $$cut --out $(B)/scan_stitch/$$name > $(B)/scan_stitch/$$name.log 2>&1; then \
	    echo "selftest: $$case passed, expected the failure '$$expected'"; exit 1; fi; \
	  grep -q "$$expected" $(B)/scan_stitch/$$name.log || { tail -20 $(B)/scan_stitch/$$name.log; \
	    echo "selftest: $$case failed without '$$expected'"; exit 1; }; \
	  grep -E "scan_shift: (chain [0-9]+ pass|FAIL)" $(B)/scan_stitch/$$name.log; \
	  echo "selftest: $$case fails on '$$expected' as it should"; \
	done
