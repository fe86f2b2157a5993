# Headline figures of the release run

RELEASE_CASE_DIR ?= build/tests/release_figures
RELEASE_BAD_FAULTS := "no figure hold_slack_shift_FF_ns in build/signoff/rpu_top_eco/report.json" \
  "cannot read build/checks-eco/flat_timing.txt" "cannot read build/power-eco/idle_power.rpt"

.PHONY: release-figures release-figures-bad

# One table of the four sign-off records and the project's checks, for comparison with the README
release-figures:
	python3 scripts/release_figures.py table

# Pass only when the good case passes and the bad case fails for each of its faults, in the table and in the verdict
release-figures-bad:
	rm -rf $(RELEASE_CASE_DIR)
	python3 tests/cases/release_figures/generate.py --out $(RELEASE_CASE_DIR)
	@echo "release-figures-bad: good case"
	@python3 scripts/release_figures.py table --root $(RELEASE_CASE_DIR)/good > $(RELEASE_CASE_DIR)/good.log 2>&1 \
	  || { cat $(RELEASE_CASE_DIR)/good.log; echo "release-figures-bad: FAIL the table failed the good case"; exit 1; }
	@cd $(RELEASE_CASE_DIR)/good && python3 $(CURDIR)/scripts/release_figures.py verdict \
	  build/signoff/rpu_top_eco/report.json --name rpu_top_eco --release; status=$$?; \
	  [ $$status -eq 3 ] || { echo "release-figures-bad: FAIL the verdict gave $$status, not 3, on a release run held by a tool: row"; exit 1; }
	@echo "release-figures-bad: bad case"
	@if python3 scripts/release_figures.py table --root $(RELEASE_CASE_DIR)/bad > $(RELEASE_CASE_DIR)/bad.log 2>&1; then \
	  cat $(RELEASE_CASE_DIR)/bad.log; echo "release-figures-bad: FAIL the table passed the bad case"; exit 1; fi
	@grep "FAIL" $(RELEASE_CASE_DIR)/bad.log
	@for fault in $(RELEASE_BAD_FAULTS); do \
	  grep -q -F "FAIL $$fault" $(RELEASE_CASE_DIR)/bad.log || { echo "release-figures-bad: FAIL fault not found: $$fault"; exit 1; }; \
	done
	@if cd $(RELEASE_CASE_DIR)/bad && python3 $(CURDIR)/scripts/release_figures.py verdict \
	  build/signoff/rpu_slice_eco/report.json --name rpu_slice_eco --release > ../verdict.log 2>&1; then \
	  cat ../verdict.log; echo "release-figures-bad: FAIL the verdict passed a failed record without a tool: row"; exit 1; fi
	@cat $(RELEASE_CASE_DIR)/verdict.log
	@grep -q -F "without a tool: row in signoff/pending: rpu_slice_eco:slack:setup/func/SS" $(RELEASE_CASE_DIR)/verdict.log \
	  || { echo "release-figures-bad: FAIL the verdict failed for another reason"; exit 1; }
	@echo "release-figures-bad: the table and the verdict rejected the bad case for each of its faults"
