# rpu_top on the ECO slice: the slice's views, the signed-off top reassembled on them, its GDS and flat timing

ECO_TOP_BUILD ?= build/eco/top
ECO_TOP_SLICE_ODB ?= build/eco/slice/6_final.odb
ECO_TOP_SLICE_GDS ?= build/eco/slice/6_final.gds
ECO_TOP_ABSTRACT := $(ECO_TOP_BUILD)/abstract
ECO_TOP_VIEWS := $(addprefix $(ECO_TOP_ABSTRACT)/,rpu_slice.lef rpu_slice_slow.lib rpu_slice_typical.lib rpu_slice_fast.lib)

# The signed-off top and the ECO slice are named by absolute path, which no rule builds, so make never starts the
# top's flow or the ECO slice's flow from here
ECO_TOP_FROZEN := $(CURDIR)/build/top
ECO_TOP_SLICE_ODB_PATH = $(abspath $(ECO_TOP_SLICE_ODB))
ECO_TOP_SLICE_GDS_PATH = $(abspath $(ECO_TOP_SLICE_GDS))

.PHONY: eco-top-views eco-top-tick reassemble-top-eco gds-top-eco flat-timing-eco

# Views of the ECO slice, written by the top's abstract rule in a session for each corner
eco-top-views:
	@[ -f $(ECO_TOP_SLICE_ODB_PATH) ] || { echo "eco-top-views: FAIL no ECO slice database $(ECO_TOP_SLICE_ODB)"; exit 1; }
	$(MAKE) --no-print-directory abstract-slice TOP_BUILD=$(ECO_TOP_BUILD) SLICE_ABSTRACT_SOURCE=$(ECO_TOP_SLICE_ODB_PATH)

# The views' sub-make runs the top's own rules in the ECO top's folder, where the rules below stand aside
ifneq ($(abspath $(ECO_TOP_BUILD)),$(abspath $(TOP_BUILD)))

# Repeaters on the tick size's wires: the signed-off top with the repeaters that the ECO slice's read of
# cfg_tick_size needs, routed and extracted, in its own folder
ECO_TOP_LAYOUT := $(ECO_TOP_BUILD)/layout
ECO_TOP_FROZEN_INPUTS = $(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP_FROZEN)/6_final.spef \
  $(ECO_TOP_FROZEN)/reports/3_3_scan_stitch.chains.tsv
ECO_TOP_TICK_SETUP := flow/top/eco_tick.tcl flow/top/corners.tcl flow/common/scan_stitch.tcl constraints/rpu_top.func.sdc
ECO_TOP_LAYOUT_FILES := $(addprefix $(ECO_TOP_LAYOUT)/,6_final.odb 6_final.def 6_final.v 6_final.spef \
  reports/3_3_scan_stitch.chains.tsv)

$(ECO_TOP_BUILD)/hash/tick: eco-top-views FORCE
	@$(call content_hash,$(ECO_TOP_FROZEN_INPUTS) $(ECO_TOP_VIEWS) $(ECO_TOP_TICK_SETUP))

$(ECO_TOP_LAYOUT_FILES) &: $(ECO_TOP_BUILD)/hash/tick
	rm -f $(ECO_TOP_LAYOUT_FILES)
	mkdir -p $(ECO_TOP_BUILD)/logs && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow/top) TOP_BUILD=$(abspath $(ECO_TOP_BUILD)) FROZEN_TOP=$(ECO_TOP_FROZEN) \
	  ECO_LAYOUT_DIR=$(abspath $(ECO_TOP_LAYOUT)) TOP_SDC=$(abspath constraints/rpu_top.func.sdc) \
	  SLICE_LEF=$(abspath $(ECO_TOP_ABSTRACT)/rpu_slice.lef) SLICE_LIB=$(abspath $(ECO_TOP_ABSTRACT)/rpu_slice_slow.lib) \
	  SLICE_FAST_LIB=$(abspath $(ECO_TOP_ABSTRACT)/rpu_slice_fast.lib) \
	  openroad -exit -no_init -no_splash -threads 8 -log $(ECO_TOP_BUILD)/logs/eco_tick.log flow/top/eco_tick.tcl

eco-top-tick: $(ECO_TOP_LAYOUT)/6_final.odb
	@cat $(ECO_TOP_BUILD)/reports/5_4_tick_size.summary.txt

# Reassembly: that layout timed on the ECO slice's views in both modes, with the checks of the tick size's
# paths. The database, DEF, netlist, SPEF and scan chain list are written only when every check passes.
ECO_TOP_INPUTS = $(ECO_TOP_LAYOUT_FILES)
ECO_TOP_SETUP := flow/top/reassemble.tcl flow/top/corners.tcl flow/common/scan_stitch.tcl \
  constraints/rpu_top.func.sdc constraints/rpu_top.shift.sdc
ECO_TOP_FINAL := $(addprefix $(ECO_TOP_BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.spef \
  reports/3_3_scan_stitch.chains.tsv)

# One openroad session of the reassembly: $(1) mode
reassembly_session = mkdir -p $(ECO_TOP_BUILD)/logs && \
  FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow/top) TOP_BUILD=$(abspath $(ECO_TOP_BUILD)) \
  ECO_LAYOUT_DIR=$(abspath $(ECO_TOP_LAYOUT)) REASSEMBLY_MODE=$(1) TOP_SDC=$(abspath constraints/rpu_top.$(1).sdc) SLICE_LEF=$(abspath $(ECO_TOP_ABSTRACT)/rpu_slice.lef) \
  SLICE_LIB=$(abspath $(ECO_TOP_ABSTRACT)/rpu_slice_slow.lib) SLICE_FAST_LIB=$(abspath $(ECO_TOP_ABSTRACT)/rpu_slice_fast.lib) \
  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) -log $(ECO_TOP_BUILD)/logs/reassemble_$(1).log \
  flow/top/reassemble.tcl

$(ECO_TOP_BUILD)/hash/reassemble: $(ECO_TOP_LAYOUT)/6_final.odb eco-top-views FORCE
	@$(call content_hash,$(ECO_TOP_INPUTS) $(ECO_TOP_VIEWS) $(ECO_TOP_SETUP))

$(ECO_TOP_FINAL) &: $(ECO_TOP_BUILD)/hash/reassemble
	rm -f $(ECO_TOP_FINAL)
	$(call reassembly_session,shift)
	$(call reassembly_session,func)

reassemble-top-eco: $(ECO_TOP_BUILD)/6_final.odb
	@cat $(ECO_TOP_BUILD)/reports/6_final.summary.txt $(ECO_TOP_BUILD)/reports/6_final.shift.summary.txt

# GDS as for the frozen top, with the ECO slice's GDS in each slice
ECO_TOP_LEFS = $(filter-out $(TOP_ABSTRACT)/rpu_slice.lef,$(TOP_LEFS)) $(ECO_TOP_ABSTRACT)/rpu_slice.lef

$(ECO_TOP_BUILD)/hash/gds: $(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/hash/reassemble flow/common/stream_gds.py FORCE
	@$(call content_hash,$(ECO_TOP_BUILD)/hash/reassemble $(ECO_TOP_SLICE_GDS_PATH) flow/common/stream_gds.py)

$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/hash/gds
	mkdir -p $(ECO_TOP_BUILD)/logs
	set -o pipefail; python3 flow/common/stream_gds.py --def $(ECO_TOP_BUILD)/6_final.def --top rpu_top \
	  --lyt $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_TOP_LEFS) --gds $(TOP_CELL_GDS) $(ECO_TOP_SLICE_GDS_PATH) \
	  --allow-empty 'fake.*' --out $@ 2>&1 | tee $(ECO_TOP_BUILD)/logs/gds.log

gds-top-eco: $(ECO_TOP_BUILD)/6_final.gds

endif

# Flat timing of both ECO levels, from their sign-off runs
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_DIR=build/signoff/rpu_slice_eco FLAT_TOP_DIR=build/signoff/rpu_top_eco \
	  CHECKS_DIR=build/checks-eco
