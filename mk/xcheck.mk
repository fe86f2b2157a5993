# Four-state check of rpu_top after reset

XCHECK_BAD_INPUT := ord_valid
XCHECK_BAD_OUTPUT := evt_valid

.PHONY: xcheck xcheck-bad

xcheck:
	bash scripts/xcheck.sh

# Drive one input X after reset; pass only when the check fails and names the output it reaches
xcheck-bad:
	@mkdir -p build/xcheck
	@if bash scripts/xcheck.sh +x_input=$(XCHECK_BAD_INPUT) > build/xcheck/bad.out 2>&1; then \
	  cat build/xcheck/bad.out; echo "xcheck-bad: the check passed with $(XCHECK_BAD_INPUT) driven X"; exit 1; fi
	@cat build/xcheck/bad.out
	@grep "xcheck: FAIL, unknown control outputs:" build/xcheck/bad.out | grep -q -w $(XCHECK_BAD_OUTPUT) \
	  || { echo "xcheck-bad: the failure does not name $(XCHECK_BAD_OUTPUT)"; exit 1; }
	@echo "xcheck-bad: the check failed on $(XCHECK_BAD_OUTPUT) with $(XCHECK_BAD_INPUT) driven X"
