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

# Flat timing reads sign-off's netlists and parasitics of each level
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

.PHONY: flat-timing flat-timing-dev flat-timing-dev-inputs flat-timing-bad slvt-share slvt-share-bad \
  layout-figures layout-figures-bad

# Flat timing: one session for each mode and corner, then the table of all four
flat-timing:
	@command -v sta > /dev/null || { echo "flat-timing: FAIL cannot run: sta is not on the PATH"; exit 1; }
	rm -rf $(FLAT_OUT) $(CHECKS_DIR)/flat_timing.txt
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
	  sta -exit -no_init -no_splash scripts/flat_timing.tcl) || status=1; \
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

# The slice's netlist with parasitics of its clock port alone.
# Pass only when the check fails and names loaded nets inside the slices that lack parasitics.
BAD_FLAT_DIR = $(CHECKS_DIR)/bad_flat_timing
flat-timing-bad:
	@command -v sta > /dev/null || { echo "flat-timing-bad: FAIL cannot run: sta is not on the PATH"; exit 1; }
	@[ -f $(FLAT_SLICE_DIR)/layout/final.v ] || { echo "flat-timing-bad: FAIL cannot run: no file $(FLAT_SLICE_DIR)/layout/final.v"; exit 1; }
	rm -rf $(BAD_FLAT_DIR)
	mkdir -p $(BAD_FLAT_DIR)/rpu_slice/layout $(BAD_FLAT_DIR)/rpu_slice/parasitics
	ln -s $(abspath $(FLAT_SLICE_DIR))/layout/final.v $(BAD_FLAT_DIR)/rpu_slice/layout/final.v
	cp tests/cases/bad_flat_timing/slice_clock_only.spef $(BAD_FLAT_DIR)/rpu_slice/parasitics/SS.spef
	@if $(call check_session,flat-timing,$(BAD_FLAT_DIR)/func_slow.result,$(BAD_FLAT_DIR)/run.log, \
	  $(flat_settings) FLAT_SLICE_DIR=$(BAD_FLAT_DIR)/rpu_slice FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(BAD_FLAT_DIR) \
	  $(flat_sta)) > /dev/null; then \
	  cat $(BAD_FLAT_DIR)/run.log; echo "flat-timing-bad: the check passed a slice without parasitics"; exit 1; fi
	@grep "FAIL" $(BAD_FLAT_DIR)/run.log
	@! grep -q "FAIL cannot run" $(BAD_FLAT_DIR)/run.log \
	  || { echo "flat-timing-bad: the check could not run, so it did not judge the parasitics"; exit 1; }
	@grep -q "FAIL [0-9]* loaded nets lack parasitics, such as u_slice_" $(BAD_FLAT_DIR)/run.log \
	  || { echo "flat-timing-bad: the failure does not name the slices' nets without parasitics"; exit 1; }
	@echo "flat-timing-bad: the check rejected the slice without parasitics"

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
