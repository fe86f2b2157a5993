# ECO: the one-tick-inside rule as a patched copy of the frozen RTL

ECO_DIR := build/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_DIR)/rtl.applied
FROZEN_RTL_FILES := $(sort $(wildcard rtl/*/*.sv))

.PHONY: eco-rtl bench-eco

# Copy the frozen RTL and apply every patch with no fuzz, so a patch that no longer fits stops the build
$(ECO_STAMP): $(FROZEN_RTL_FILES) $(ECO_PATCHES)
	@rm -rf $(ECO_RTL) $(ECO_STAMP)
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-rtl: applying $$patch_file"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_DIR) < $$patch_file \
	    || { echo "eco-rtl: FAIL $$patch_file does not apply cleanly to the frozen RTL"; rm -rf $(ECO_RTL); exit 1; }; \
	done
	@touch $(ECO_STAMP)

$(ECO_RTL)/%.sv: $(ECO_STAMP) ;

eco-rtl: $(ECO_STAMP)
	@echo "eco-rtl: patched RTL in $(ECO_RTL)"

# Pass only when eco-rtl, given a patch with one stale context line, stops on it and leaves no patched copy.
# Default fuzz would apply that hunk, so the case also holds the patch step to no fuzz.
ECO_BAD_DIR := build/tests/eco_bad
ECO_BAD_PATCH := tests/cases/bad_eco_patch/stale_context.patch

.PHONY: eco-rtl-bad
eco-rtl-bad:
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	@if $(MAKE) --no-print-directory eco-rtl ECO_DIR=$(ECO_BAD_DIR) ECO_PATCHES=$(ECO_BAD_PATCH) > $(ECO_BAD_DIR)/run.log 2>&1; then \
	  cat $(ECO_BAD_DIR)/run.log; echo "eco-rtl-bad: FAIL eco-rtl applied $(ECO_BAD_PATCH)"; exit 1; fi
	@cat $(ECO_BAD_DIR)/run.log
	@grep -q -F "eco-rtl: FAIL $(ECO_BAD_PATCH) does not apply cleanly" $(ECO_BAD_DIR)/run.log \
	  || { echo "eco-rtl-bad: FAIL eco-rtl stopped without naming $(ECO_BAD_PATCH)"; exit 1; }
	@[ ! -e $(ECO_BAD_DIR)/rtl ] && [ ! -e $(ECO_BAD_DIR)/rtl.applied ] \
	  || { echo "eco-rtl-bad: FAIL eco-rtl left a patched copy in $(ECO_BAD_DIR)"; exit 1; }
	@echo "eco-rtl-bad: eco-rtl stopped on the stale patch and left no patched copy"

# Every bench run on the patched RTL, with the reference model on the one-tick-inside rule. Another ECO_DIR gets its
# own bench folder.
ECO_BENCH_DIR := $(if $(filter build/eco,$(ECO_DIR)),build/bench-eco,$(ECO_DIR)/bench)

bench-eco:
	$(MAKE) --no-print-directory bench-quick ECO=1 BENCH_RTL_ROOT=$(ECO_RTL) BENCH_DIR=$(ECO_BENCH_DIR)

# Synthesis of the patched slice, with the frozen slice's settings, for the ECO's netlist and its cost
ECO_SLICE_BUILD := $(ECO_DIR)/slice
ECO_SLICE_NETLIST := $(ECO_SLICE_BUILD)/results/asap7/rpu_slice/base/1_2_yosys.v
ECO_SLICE_RTL = $(ECO_RTL)/common/rpu_pkg.sv \
  $(filter-out %/rpu_pkg.sv,$(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/common/*.sv)))) \
  $(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/slice/*.sv)))

.PHONY: synth-eco

# The patched copy is written again whenever the frozen RTL's dates change, so the netlist follows its content
$(ECO_SLICE_BUILD)/hash/synth: $(ECO_STAMP) flow/orfs/rpu_slice.mk FORCE
	@$(call content_hash,$(ECO_SLICE_RTL) flow/orfs/rpu_slice.mk,$(ORFS_DONT_USE))

$(ECO_SLICE_NETLIST): $(ECO_SLICE_BUILD)/hash/synth
	$(call orfs_synth,rpu_slice,$(ECO_SLICE_BUILD)) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_SLICE_RTL))" clean_synth
	$(call orfs_synth,rpu_slice,$(ECO_SLICE_BUILD)) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_SLICE_RTL))" synth
	grep -E " cells$$|Chip area" $(ECO_SLICE_BUILD)/reports/asap7/rpu_slice/base/synth_stat.txt | tail -3

synth-eco: $(ECO_SLICE_NETLIST)

# ECO layout: the frozen slice's final database with the new logic patched in, placed and routed in place. The
# frozen database and netlist are named by absolute path, which no rule builds, so make never starts the frozen
# slice's flow from here.
ECO_FROZEN_ODB := $(CURDIR)/build/slice/6_final.odb
ECO_FROZEN_NETLIST := $(CURDIR)/build/slice/results/asap7/rpu_slice/base/1_2_yosys.v
ECO_FROZEN_SPEF := $(CURDIR)/build/slice/6_final.spef
ECO_THREADS := 8
ECO_FLOW := flow/eco/common.tcl
ECO_SETUP := flow/slice/load.tcl flow/slice/settings.tcl flow/slice/summary.tcl flow/slice/hold_margins.tcl \
  flow/common/scan_stitch.tcl constraints/rpu_slice.func.sdc

.PHONY: eco-slice eco-slice-groute

# One openroad session of the ECO layout: $(1) script, $(2) log name
eco_layout = mkdir -p $(ECO_SLICE_BUILD)/logs && \
  FLOW_DIR=$(CURDIR)/flow/slice ECO_FLOW_DIR=$(CURDIR)/flow/eco BUILD_DIR=$(CURDIR)/$(ECO_SLICE_BUILD) \
  PLATFORM_DIR=$(SLICE_PLATFORM_DIR) SDC_FILE=$(CURDIR)/constraints/rpu_slice.func.sdc \
  SYNTH_NETLIST=$(CURDIR)/$(ECO_SLICE_NETLIST) FROZEN_ODB=$(ECO_FROZEN_ODB) FROZEN_NETLIST=$(ECO_FROZEN_NETLIST) FROZEN_SPEF=$(ECO_FROZEN_SPEF) \
  ECO_THREADS=$(ECO_THREADS) LOG_FILE=$(CURDIR)/$(ECO_SLICE_BUILD)/logs/$(2).log \
  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(ECO_SLICE_BUILD)/logs/$(2).log $(1)

# Patch, placement, repair and global routing of the changed nets, with fill, saved as 5_1_global_route.odb
$(ECO_SLICE_BUILD)/hash/eco_groute: $(ECO_FROZEN_ODB) $(ECO_FROZEN_NETLIST) $(ECO_FROZEN_SPEF) $(ECO_SLICE_NETLIST) \
    flow/eco/tick_inside.tcl flow/eco/netlist_patch.py $(ECO_FLOW) $(ECO_SETUP) FORCE
	@$(call content_hash,$(ECO_FROZEN_ODB) $(ECO_FROZEN_NETLIST) $(ECO_FROZEN_SPEF) $(ECO_SLICE_NETLIST) \
	  flow/eco/tick_inside.tcl flow/eco/netlist_patch.py $(ECO_FLOW) $(ECO_SETUP))

$(ECO_SLICE_BUILD)/5_1_global_route.odb $(ECO_SLICE_BUILD)/eco_state.tcl &: $(ECO_SLICE_BUILD)/hash/eco_groute
	$(call eco_layout,flow/eco/tick_inside.tcl,eco_groute)

eco-slice-groute: $(ECO_SLICE_BUILD)/5_1_global_route.odb
	@cat $(ECO_SLICE_BUILD)/reports/5_1_global_route.summary.txt

# Detailed routing of every net along its global route, checks, extraction and final reports
$(ECO_SLICE_BUILD)/hash/eco_route: $(ECO_SLICE_BUILD)/5_1_global_route.odb $(ECO_SLICE_BUILD)/hash/eco_groute \
    flow/eco/tick_route.tcl flow/eco/changes.tcl $(ECO_FLOW) $(ECO_SETUP) FORCE
	@$(call content_hash,$(ECO_SLICE_BUILD)/5_1_global_route.odb $(ECO_SLICE_BUILD)/eco_state.tcl \
	  flow/eco/tick_route.tcl flow/eco/changes.tcl $(ECO_FLOW) $(ECO_SETUP))

$(ECO_SLICE_BUILD)/5_2_detail_route.odb $(ECO_SLICE_BUILD)/5_2_detail_route.spef &: $(ECO_SLICE_BUILD)/hash/eco_route
	$(call eco_layout,flow/eco/tick_route.tcl,eco_route)

# Threshold swaps on the routed patch for the last setup misses; every wire stays
$(ECO_SLICE_BUILD)/hash/eco_repair: $(ECO_SLICE_BUILD)/5_2_detail_route.odb $(ECO_SLICE_BUILD)/hash/eco_route \
    flow/eco/tick_repair.tcl flow/eco/changes.tcl $(ECO_FLOW) $(ECO_SETUP) FORCE
	@$(call content_hash,$(ECO_SLICE_BUILD)/5_2_detail_route.odb $(ECO_SLICE_BUILD)/5_2_detail_route.spef \
	  $(ECO_SLICE_BUILD)/eco_state.tcl flow/eco/tick_repair.tcl flow/eco/changes.tcl $(ECO_FLOW) $(ECO_SETUP))

$(ECO_SLICE_BUILD)/6_final.odb $(ECO_SLICE_BUILD)/6_final.def $(ECO_SLICE_BUILD)/6_final.v $(ECO_SLICE_BUILD)/6_final.spef &: \
    $(ECO_SLICE_BUILD)/hash/eco_repair
	$(call eco_layout,flow/eco/tick_repair.tcl,eco_repair)

# GDS as for the frozen slice
$(ECO_SLICE_BUILD)/hash/gds: $(ECO_SLICE_BUILD)/6_final.def $(ECO_SLICE_BUILD)/hash/eco_repair flow/common/stream_gds.py FORCE
	@$(call content_hash,$(ECO_SLICE_BUILD)/hash/eco_repair flow/common/stream_gds.py)

$(ECO_SLICE_BUILD)/6_final.gds: $(ECO_SLICE_BUILD)/hash/gds
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(ECO_SLICE_BUILD)/6_final.def --top rpu_slice \
	  --lyt $(SLICE_PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) \
	  --allow-empty 'fake.*' --out $@ 2>&1 | tee $(ECO_SLICE_BUILD)/logs/gds.log; exit $${PIPESTATUS[0]}

eco-slice: $(ECO_SLICE_BUILD)/6_final.gds $(ECO_SLICE_BUILD)/reports/3_3_scan_stitch.chains.tsv
	@cat $(ECO_SLICE_BUILD)/reports/6_final.summary.txt

# Worst paths through the new logic at both corners, read from the final database (starts no stage)
.PHONY: eco-paths
eco-paths:
	@test -f $(ECO_SLICE_BUILD)/6_final.odb || { echo "eco-paths: FAIL no $(ECO_SLICE_BUILD)/6_final.odb"; exit 1; }
	$(call eco_layout,flow/eco/paths.tcl,eco_paths)

# Scan chain list of the final database, for the hand-off and the scan shift simulation
# The frozen list is named by absolute path, which no rule builds, so this never starts the frozen slice's flow.
ECO_FROZEN_CHAINS := $(CURDIR)/build/slice/reports/3_3_scan_stitch.chains.tsv

$(ECO_SLICE_BUILD)/reports/3_3_scan_stitch.chains.tsv: $(ECO_SLICE_BUILD)/6_final.odb flow/eco/chains.tcl \
    flow/common/scan_stitch.tcl $(ECO_FROZEN_CHAINS)
	export FROZEN_CHAINS=$(ECO_FROZEN_CHAINS); $(call eco_layout,flow/eco/chains.tcl,eco_chains)

.PHONY: eco-chains
eco-chains: $(ECO_SLICE_BUILD)/reports/3_3_scan_stitch.chains.tsv
