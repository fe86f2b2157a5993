# Project's own checks on the final layouts of both levels

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
openroad_check = openroad -exit -no_init -no_splash -threads 1

# Flat timing reads sign-off's netlists and parasitics of each level
FLAT_SLICE_DIR ?= build/signoff/rpu_slice
FLAT_TOP_DIR ?= build/signoff/rpu_top
FLAT_ESTIMATED ?= 0
FLAT_THREADS := 4
FLAT_OUT = $(CHECKS_DIR)/flat_timing
flat_settings = FLOW_HOME=$(FLOW_HOME) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
  FLAT_ESTIMATED=$(FLAT_ESTIMATED) FLAT_THREADS=$(FLAT_THREADS)

# Development inputs, from placed databases with parasitics estimated from placement
FLAT_DEV_DIR := build/dev_checks
FLAT_DEV_SLICE_ODB ?= build/slice/3_2_detail_place.odb
FLAT_DEV_TOP_ODB ?= build/top/3_place.odb
FLAT_DEV_SLICE_LIB ?= build/top/abstract/rpu_slice_slow.lib

# SLVT share and layout figures read the final databases
CHECKS_SLICE_ODB ?= build/slice/6_final.odb
CHECKS_TOP_ODB ?= build/top/6_final.odb
BAD_LAYOUT_DIR = $(CHECKS_DIR)/bad_layout

.PHONY: flat-timing flat-timing-dev flat-timing-bad slvt-share slvt-share-bad layout-figures layout-figures-bad

# Flat timing: one session for each mode and corner, then the table of all four
flat-timing:
	@command -v sta > /dev/null || { echo "flat-timing: FAIL cannot run: sta is not on the PATH"; exit 1; }
	rm -rf $(FLAT_OUT) $(CHECKS_DIR)/flat_timing.txt
	mkdir -p $(FLAT_OUT)
	@set -o pipefail; status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "flat-timing: $$mode $$corner started at $$(date +%H:%M:%S)"; \
	    $(flat_settings) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	      sta -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl 2>&1 \
	      | tee $(FLAT_OUT)/$${mode}_$${corner}.log || status=1; \
	  done; \
	done; \
	$(flat_settings) FLAT_TABLE=1 FLAT_OUT=$(FLAT_OUT) FLAT_SUMMARY=$(CHECKS_DIR)/flat_timing.txt \
	  sta -exit -no_init -no_splash scripts/flat_timing.tcl || status=1; \
	exit $$status

# Flat timing on placed databases, to exercise the script before the final layouts exist
$(FLAT_DEV_DIR)/rpu_slice/parasitics/slow.spef: $(FLAT_DEV_SLICE_ODB) scripts/flat_timing_inputs.tcl
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$< INPUT_OUT=$(FLAT_DEV_DIR)/rpu_slice \
	  $(openroad_check) -log $(FLAT_DEV_DIR)/rpu_slice_inputs.log scripts/flat_timing_inputs.tcl

$(FLAT_DEV_DIR)/rpu_top/parasitics/slow.spef: $(FLAT_DEV_TOP_ODB) $(FLAT_DEV_SLICE_LIB) scripts/flat_timing_inputs.tcl
	FLOW_HOME=$(FLOW_HOME) INPUT_ODB=$< INPUT_OUT=$(FLAT_DEV_DIR)/rpu_top INPUT_LIBS=$(FLAT_DEV_SLICE_LIB) \
	  $(openroad_check) -log $(FLAT_DEV_DIR)/rpu_top_inputs.log scripts/flat_timing_inputs.tcl

flat-timing-dev: $(FLAT_DEV_DIR)/rpu_slice/parasitics/slow.spef $(FLAT_DEV_DIR)/rpu_top/parasitics/slow.spef
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(FLAT_DEV_DIR) FLAT_ESTIMATED=1 \
	  FLAT_SLICE_DIR=$(FLAT_DEV_DIR)/rpu_slice FLAT_TOP_DIR=$(FLAT_DEV_DIR)/rpu_top

# The slice's netlist with a parasitics file that holds no net; pass only when the check names the missing parasitics
flat-timing-bad:
	rm -rf $(CHECKS_DIR)/bad_flat_timing
	mkdir -p $(CHECKS_DIR)/bad_flat_timing/rpu_slice/layout $(CHECKS_DIR)/bad_flat_timing/rpu_slice/parasitics
	ln -s $(abspath $(FLAT_SLICE_DIR))/layout/final.v $(CHECKS_DIR)/bad_flat_timing/rpu_slice/layout/final.v
	cp tests/cases/bad_flat_timing/slice_without_nets.spef $(CHECKS_DIR)/bad_flat_timing/rpu_slice/parasitics/slow.spef
	@if $(flat_settings) FLAT_SLICE_DIR=$(CHECKS_DIR)/bad_flat_timing/rpu_slice FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_OUT=$(CHECKS_DIR)/bad_flat_timing sta -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/bad_flat_timing/run.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad_flat_timing/run.log; echo "flat-timing-bad: the check passed a slice without parasitics"; exit 1; fi
	@grep "flat_timing: " $(CHECKS_DIR)/bad_flat_timing/run.log
	@grep -q "FAIL .* loaded nets lack parasitics" $(CHECKS_DIR)/bad_flat_timing/run.log \
	  || { echo "flat-timing-bad: the failure does not name the missing parasitics"; exit 1; }
	@echo "flat-timing-bad: the check rejected the slice without parasitics"

# SLVT share of each level
slvt-share:
	@command -v openroad > /dev/null || { echo "slvt-share: FAIL cannot run: openroad is not on the PATH"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	SLVT_SLICE_ODB=$(CHECKS_SLICE_ODB) SLVT_TOP_ODB=$(CHECKS_TOP_ODB) SLVT_OUT=$(CHECKS_DIR)/slvt_share.txt \
	  $(openroad_check) scripts/slvt_share.tcl

# Routed slice utilization, channels between slices, and scan chains of both levels
layout-figures:
	@command -v openroad > /dev/null || { echo "layout-figures: FAIL cannot run: openroad is not on the PATH"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	FIGURES_SLICE_ODB=$(CHECKS_SLICE_ODB) FIGURES_TOP_ODB=$(CHECKS_TOP_ODB) FIGURES_OUT=$(CHECKS_DIR)/layout_figures.txt \
	  $(openroad_check) scripts/layout_figures.tcl

# Bad layouts of both levels, generated from the committed case
$(BAD_LAYOUT_DIR)/rpu_slice.odb $(BAD_LAYOUT_DIR)/rpu_top.odb &: tests/cases/bad_layout/generate.tcl
	mkdir -p $(BAD_LAYOUT_DIR)
	PLATFORM_DIR=$(CHECKS_PLATFORM) BAD_LAYOUT_DIR=$(BAD_LAYOUT_DIR) \
	  $(openroad_check) -log $(BAD_LAYOUT_DIR)/generate.log $<

# Pass only when each check rejects the bad layouts for each of their faults
SLVT_BAD_FAULTS := "rpu_slice SLVT share" "rpu_top SLVT share"
slvt-share-bad: $(BAD_LAYOUT_DIR)/rpu_slice.odb $(BAD_LAYOUT_DIR)/rpu_top.odb
	@if $(MAKE) --no-print-directory slvt-share CHECKS_DIR=$(BAD_LAYOUT_DIR) CHECKS_SLICE_ODB=$(BAD_LAYOUT_DIR)/rpu_slice.odb \
	  CHECKS_TOP_ODB=$(BAD_LAYOUT_DIR)/rpu_top.odb > $(BAD_LAYOUT_DIR)/slvt_share.log 2>&1; then \
	  cat $(BAD_LAYOUT_DIR)/slvt_share.log; echo "slvt-share-bad: the check passed the bad layouts"; exit 1; fi
	@grep FAIL $(BAD_LAYOUT_DIR)/slvt_share.log
	@for fault in $(SLVT_BAD_FAULTS); do \
	  grep -q "FAIL $$fault" $(BAD_LAYOUT_DIR)/slvt_share.log || { echo "slvt-share-bad: fault not found: $$fault"; exit 1; }; done
	@echo "slvt-share-bad: the check rejected the bad layouts for each of their faults"

FIGURES_BAD_FAULTS := "slice utilization" "channel u_slice_1 to u_slice_2 is 15.000 um" "rpu_slice chain scan_in\[0\] -> scan_out\[0\] has 501" \
  "rpu_slice chain from scan_in\[1\] stops" "rpu_slice scan output scan_out\[1\] ends no chain" "rpu_slice has 1 of its 504 scan flops on no chain" \
  "rpu_top chain scan_in\[0\] -> scan_out\[0\] has 501"
layout-figures-bad: $(BAD_LAYOUT_DIR)/rpu_slice.odb $(BAD_LAYOUT_DIR)/rpu_top.odb
	@if $(MAKE) --no-print-directory layout-figures CHECKS_DIR=$(BAD_LAYOUT_DIR) CHECKS_SLICE_ODB=$(BAD_LAYOUT_DIR)/rpu_slice.odb \
	  CHECKS_TOP_ODB=$(BAD_LAYOUT_DIR)/rpu_top.odb > $(BAD_LAYOUT_DIR)/layout_figures.log 2>&1; then \
	  cat $(BAD_LAYOUT_DIR)/layout_figures.log; echo "layout-figures-bad: the check passed the bad layouts"; exit 1; fi
	@grep FAIL $(BAD_LAYOUT_DIR)/layout_figures.log
	@for fault in $(FIGURES_BAD_FAULTS); do \
	  grep -q "FAIL $$fault" $(BAD_LAYOUT_DIR)/layout_figures.log || { echo "layout-figures-bad: fault not found: $$fault"; exit 1; }; done
	@echo "layout-figures-bad: the check rejected the bad layouts for each of their faults"
