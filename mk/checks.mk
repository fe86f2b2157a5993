# Project's own checks on the final layouts of both levels

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
openroad_check = openroad -exit -no_init -no_splash -threads 1

# Run one session with its log: $(1) check, $(2) table or result that the session writes last, $(3) log, $(4) command.
# A session that stops without writing its table could not run, whatever its status.
check_session = ( set -o pipefail; rm -f $(2); mkdir -p $(dir $(3)); \
  $(4) 2>&1 | tee $(3); status=$$?; \
  if [ ! -s $(2) ]; then \
    grep -q "FAIL cannot run" $(3) || echo "$(1): FAIL cannot run: stopped with status $$status before writing $(2)"; \
    [ $$status -ne 0 ] || status=1; \
  fi; \
  exit $$status )

# Flat timing reads sign-off's netlists, parasitics and record of constraints of each level
FLAT_SLICE_DIR ?= build/signoff/rpu_slice
FLAT_TOP_DIR ?= build/signoff/rpu_top
FLAT_ESTIMATED ?= 0
FLAT_THREADS := 4
FLAT_OUT = $(CHECKS_DIR)/flat_timing
flat_settings = FLOW_HOME=$(FLOW_HOME) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
  FLAT_ESTIMATED=$(FLAT_ESTIMATED) FLAT_THREADS=$(FLAT_THREADS)
flat_sta = sta -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl

# Development inputs, from placed databases with parasitics estimated from placement
FLAT_DEV_DIR ?= build/dev_checks
FLAT_DEV_SLICE_ODB ?= build/slice/3_2_detail_place.odb
FLAT_DEV_TOP_ODB ?= build/top/3_place.odb
FLAT_DEV_SLICE_LIB ?= build/top/abstract/rpu_slice_slow.lib

# SLVT share and layout figures read the final databases
CHECKS_SLICE_ODB ?= build/slice/6_final.odb
CHECKS_TOP_ODB ?= build/top/6_final.odb
BAD_LAYOUT_DIR = $(CHECKS_DIR)/bad_layout

.PHONY: flat-timing flat-timing-dev flat-timing-dev-inputs flat-timing-case flat-timing-bad slvt-share slvt-share-bad \
  layout-figures layout-figures-bad

# Flat timing: one session for each mode and corner, then the tables of all four
flat-timing:
	@command -v sta > /dev/null || { echo "flat-timing: FAIL cannot run: sta is not on the PATH"; exit 1; }
	rm -rf $(FLAT_OUT) $(CHECKS_DIR)/flat_timing.txt $(CHECKS_DIR)/flat_timing_boundary.tsv
	mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "flat-timing: $$mode $$corner started at $$(date +%H:%M:%S)"; \
	    $(call check_session,flat-timing,$(FLAT_OUT)/$${mode}_$${corner}.result,$(FLAT_OUT)/$${mode}_$${corner}.log, \
	      $(flat_settings) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) $(flat_sta)) || status=1; \
	  done; \
	done; \
	$(call check_session,flat-timing,$(CHECKS_DIR)/flat_timing.txt,$(FLAT_OUT)/table.log, \
	  $(flat_settings) FLAT_TABLE=1 FLAT_OUT=$(FLAT_OUT) FLAT_SUMMARY=$(CHECKS_DIR)/flat_timing.txt \
	  FLAT_BOUNDARY=$(CHECKS_DIR)/flat_timing_boundary.tsv sta -exit -no_init -no_splash scripts/flat_timing.tcl) || status=1; \
	exit $$status

# Flat timing on placed databases, to exercise the script before the final layouts exist.
# The inputs are written afresh on every run, so that the placement stages are never started from here.
flat-timing-dev-inputs:
	@for input in $(FLAT_DEV_SLICE_ODB) $(FLAT_DEV_TOP_ODB) $(FLAT_DEV_SLICE_LIB); do \
	  [ -f $$input ] || { echo "flat-timing-dev: FAIL cannot run: no file $$input"; exit 1; }; done
	@$(call check_session,flat-timing-dev,$(FLAT_DEV_DIR)/rpu_slice/parasitics/FF.spef,$(FLAT_DEV_DIR)/rpu_slice_inputs.log, \
	  FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FLAT_DEV_SLICE_ODB) INPUT_OUT=$(FLAT_DEV_DIR)/rpu_slice \
	  $(openroad_check) scripts/flat_timing_inputs.tcl)
	@$(call check_session,flat-timing-dev,$(FLAT_DEV_DIR)/rpu_top/parasitics/FF.spef,$(FLAT_DEV_DIR)/rpu_top_inputs.log, \
	  FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$(FLAT_DEV_TOP_ODB) INPUT_OUT=$(FLAT_DEV_DIR)/rpu_top INPUT_LIBS=$(FLAT_DEV_SLICE_LIB) \
	  $(openroad_check) scripts/flat_timing_inputs.tcl)

flat-timing-dev: flat-timing-dev-inputs
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(FLAT_DEV_DIR) FLAT_ESTIMATED=1 \
	  FLAT_SLICE_DIR=$(FLAT_DEV_DIR)/rpu_slice FLAT_TOP_DIR=$(FLAT_DEV_DIR)/rpu_top

# Small two-level designs, written by the committed generator with sign-off's layout of folders
FLAT_CASE_DIR = $(CHECKS_DIR)/flat_timing_case
flat_case = mkdir -p $(1) && CASE_OUT=$(1) CASE_KIND=$(2) FLOW_HOME=$(FLOW_HOME) \
  sta -exit -no_init -no_splash tests/cases/flat_timing/generate.tcl > $(1)/generate.log 2>&1 \
  || { cat $(1)/generate.log; echo "$(3): FAIL cannot run: the case generator stopped"; exit 1; }
flat_case_run = $(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(1) FLAT_THREADS=2 \
  FLAT_SLICE_DIR=$(1)/rpu_slice FLAT_TOP_DIR=$(1)/rpu_top > $(1)/run.log 2>&1

# The good case must pass in every mode and corner, which exercises every step of the check
flat-timing-case:
	@command -v sta > /dev/null || { echo "flat-timing-case: FAIL cannot run: sta is not on the PATH"; exit 1; }
	rm -rf $(FLAT_CASE_DIR)/good
	@$(call flat_case,$(FLAT_CASE_DIR)/good,good,flat-timing-case)
	@if ! $(call flat_case_run,$(FLAT_CASE_DIR)/good); then \
	  cat $(FLAT_CASE_DIR)/good/run.log; echo "flat-timing-case: FAIL the check failed the good case"; exit 1; fi
	@cat $(FLAT_CASE_DIR)/good/flat_timing.txt
	@echo "flat-timing-case: the check passed the good case"

# The bad case must fail for each of its faults, and a missing record must stop the check
FLAT_BAD_FAULTS := "[0-9]* loaded nets lack parasitics, such as u_slice_" "boundary u_slice_5 into setup slack -" \
  "boundary u_slice_2 out hold slack -"
flat-timing-bad:
	@command -v sta > /dev/null || { echo "flat-timing-bad: FAIL cannot run: sta is not on the PATH"; exit 1; }
	rm -rf $(FLAT_CASE_DIR)/bad
	@$(call flat_case,$(FLAT_CASE_DIR)/bad,bad,flat-timing-bad)
	@if $(call flat_case_run,$(FLAT_CASE_DIR)/bad); then \
	  cat $(FLAT_CASE_DIR)/bad/run.log; echo "flat-timing-bad: the check passed the bad case"; exit 1; fi
	@grep "FAIL" $(FLAT_CASE_DIR)/bad/run.log
	@! grep -q "FAIL cannot run" $(FLAT_CASE_DIR)/bad/run.log \
	  || { echo "flat-timing-bad: the check could not run, so it judged nothing"; exit 1; }
	@for fault in $(FLAT_BAD_FAULTS); do \
	  grep -q "FAIL $$fault" $(FLAT_CASE_DIR)/bad/run.log || { echo "flat-timing-bad: fault not found: $$fault"; exit 1; }; done
	@grep -q "^u_slice_5  into" $(FLAT_CASE_DIR)/bad/flat_timing.txt \
	  || { echo "flat-timing-bad: the boundary table has no row for u_slice_5"; exit 1; }
	rm -rf $(FLAT_CASE_DIR)/bad/rpu_top/timing
	@if $(call flat_case_run,$(FLAT_CASE_DIR)/bad); then \
	  echo "flat-timing-bad: the check passed without sign-off's record of the top"; exit 1; fi
	@grep -q "FAIL cannot run: no constraints of the top as sign-off read them" $(FLAT_CASE_DIR)/bad/run.log \
	  || { cat $(FLAT_CASE_DIR)/bad/run.log; echo "flat-timing-bad: the missing record was not named"; exit 1; }
	@echo "flat-timing-bad: the check rejected the bad case for each of its faults, and stopped without the record"

# SLVT share of each level
slvt-share:
	@command -v openroad > /dev/null || { echo "slvt-share: FAIL cannot run: openroad is not on the PATH"; exit 1; }
	@$(call check_session,slvt-share,$(CHECKS_DIR)/slvt_share.txt,$(CHECKS_DIR)/slvt_share.log, \
	  SLVT_SLICE_ODB=$(CHECKS_SLICE_ODB) SLVT_TOP_ODB=$(CHECKS_TOP_ODB) SLVT_OUT=$(CHECKS_DIR)/slvt_share.txt \
	  $(openroad_check) scripts/slvt_share.tcl)

# Routed slice utilization, channels between slices, and scan chains of both levels
layout-figures:
	@command -v openroad > /dev/null || { echo "layout-figures: FAIL cannot run: openroad is not on the PATH"; exit 1; }
	@$(call check_session,layout-figures,$(CHECKS_DIR)/layout_figures.txt,$(CHECKS_DIR)/layout_figures.log, \
	  FIGURES_SLICE_ODB=$(CHECKS_SLICE_ODB) FIGURES_TOP_ODB=$(CHECKS_TOP_ODB) FIGURES_OUT=$(CHECKS_DIR)/layout_figures.txt \
	  $(openroad_check) scripts/layout_figures.tcl)

# Bad layouts of both levels, generated from the committed case
$(BAD_LAYOUT_DIR)/rpu_slice.odb $(BAD_LAYOUT_DIR)/rpu_top.odb &: tests/cases/bad_layout/generate.tcl
	mkdir -p $(BAD_LAYOUT_DIR)
	PLATFORM_DIR=$(CHECKS_PLATFORM) BAD_LAYOUT_DIR=$(BAD_LAYOUT_DIR) \
	  $(openroad_check) -log $(BAD_LAYOUT_DIR)/generate.log $<

# Pass only when each check rejects the bad layouts for each of their faults
bad_run = $(MAKE) --no-print-directory $(1) CHECKS_DIR=$(BAD_LAYOUT_DIR) CHECKS_SLICE_ODB=$(BAD_LAYOUT_DIR)/rpu_slice.odb \
  CHECKS_TOP_ODB=$(BAD_LAYOUT_DIR)/rpu_top.odb > /dev/null 2>&1
bad_verdict = grep FAIL $(2); \
  ! grep -q "FAIL cannot run" $(2) || { echo "$(1): the check could not run, so it judged nothing"; exit 1; }; \
  for fault in $(3); do \
    grep -q "FAIL $$fault" $(2) || { echo "$(1): fault not found: $$fault"; exit 1; }; done; \
  echo "$(1): the check rejected the bad layouts for each of their faults"

SLVT_BAD_FAULTS := "rpu_slice SLVT share" "rpu_top SLVT share"
slvt-share-bad: $(BAD_LAYOUT_DIR)/rpu_slice.odb $(BAD_LAYOUT_DIR)/rpu_top.odb
	@if $(call bad_run,slvt-share); then \
	  cat $(BAD_LAYOUT_DIR)/slvt_share.log; echo "slvt-share-bad: the check passed the bad layouts"; exit 1; fi
	@$(call bad_verdict,slvt-share-bad,$(BAD_LAYOUT_DIR)/slvt_share.log,$(SLVT_BAD_FAULTS))

FIGURES_BAD_FAULTS := "slice utilization" "channel u_slice_1 to u_slice_2 is 15.000 um" \
  "rpu_slice chain scan_in\[0\] -> scan_out\[0\] has 501" "rpu_slice chain from scan_in\[1\] stops" \
  "rpu_slice scan output scan_out\[1\] ends no chain" "rpu_slice has 1 of its 504 scan flops on no chain" \
  "rpu_top chain scan_in\[0\] -> scan_out\[0\] has 501"
layout-figures-bad: $(BAD_LAYOUT_DIR)/rpu_slice.odb $(BAD_LAYOUT_DIR)/rpu_top.odb
	@if $(call bad_run,layout-figures); then \
	  cat $(BAD_LAYOUT_DIR)/layout_figures.log; echo "layout-figures-bad: the check passed the bad layouts"; exit 1; fi
	@$(call bad_verdict,layout-figures-bad,$(BAD_LAYOUT_DIR)/layout_figures.log,$(FIGURES_BAD_FAULTS))
