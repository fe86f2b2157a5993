# rpu_slice flow targets, and synthesis of the top with the slice as a black box

FLOW_HOME ?= /opt/orfs/flow
SLICE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_THREADS := 10

SLICE_BUILD ?= build/slice
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/rpu_slice/base
SLICE_NETLIST := $(SLICE_RESULTS)/1_2_yosys.v
SLICE_SDC := constraints/rpu_slice.func.sdc
TOP_BUILD ?= build/top
TOP_NETLIST ?= $(TOP_BUILD)/results/asap7/rpu_top/base/1_2_yosys.v

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is given on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis in ORFS for one level: $(1) config name, $(2) build folder
orfs_synth = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/orfs/$(1).mk WORK_HOME=$(CURDIR)/$(2) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)'

# One stage of the slice's own flow: $(1) script name, $(2) extra settings, $(3) log suffix
slice_stage = mkdir -p $(SLICE_BUILD)/logs && \
  FLOW_DIR=$(CURDIR)/flow/slice BUILD_DIR=$(CURDIR)/$(SLICE_BUILD) PLATFORM_DIR=$(SLICE_PLATFORM_DIR) \
  SDC_FILE=$(CURDIR)/$(SLICE_SDC) SYNTH_NETLIST=$(CURDIR)/$(SLICE_NETLIST) $(2) \
  openroad -exit -no_init -no_splash -threads $(SLICE_THREADS) -log $(SLICE_BUILD)/logs/$(1)$(if $(3),_$(3)).log flow/slice/$(1).tcl

# Rewrite a stage's input hash only when the content of its inputs changes, so that dates alone start nothing
content_hash = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

SLICE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
SLICE_SETUP = flow/slice/load.tcl flow/slice/settings.tcl $(SLICE_SDC)

.PHONY: FORCE synth-slice floorplan-slice place-slice stitch-slice cts-slice groute-slice route-slice final-slice gds-slice synth-top ci-slice check-floorplan check-floorplan-bad
FORCE:

# Synthesis
# The netlist takes only its clock period from the SDC, and the config fixes that, so an SDC change starts at the floorplan
$(SLICE_BUILD)/hash/synth: $(SLICE_RTL) flow/orfs/rpu_slice.mk FORCE
	@$(call content_hash,$(SLICE_RTL) flow/orfs/rpu_slice.mk,$(ORFS_DONT_USE))

$(SLICE_NETLIST): $(SLICE_BUILD)/hash/synth
	$(call orfs_synth,rpu_slice,$(SLICE_BUILD)) clean_synth
	$(call orfs_synth,rpu_slice,$(SLICE_BUILD)) synth
	grep -E " cells$$|Chip area" $(SLICE_BUILD)/reports/asap7/rpu_slice/base/synth_stat.txt | tail -3

synth-slice: $(SLICE_NETLIST)

$(TOP_BUILD)/hash/synth: $(TOP_RTL) flow/orfs/rpu_top.mk FORCE
	@$(call content_hash,$(TOP_RTL) flow/orfs/rpu_top.mk,$(ORFS_DONT_USE))

$(TOP_NETLIST): $(TOP_BUILD)/hash/synth
	$(call orfs_synth,rpu_top,$(TOP_BUILD)) clean_synth
	$(call orfs_synth,rpu_top,$(TOP_BUILD)) $(CURDIR)/$(TOP_NETLIST)
	grep -E " cells$$|Chip area" $(TOP_BUILD)/reports/asap7/rpu_top/base/synth_stat.txt | tail -3

synth-top: $(TOP_NETLIST)

# Floorplan: outline, macros, regions and pins; scan flops; taps and grid
$(SLICE_BUILD)/hash/floorplan: $(SLICE_NETLIST) flow/slice/floorplan.tcl $(SLICE_SETUP) FORCE
	@$(call content_hash,$(SLICE_NETLIST) flow/slice/floorplan.tcl $(SLICE_SETUP))

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/hash/floorplan
	$(call slice_stage,floorplan)

$(SLICE_BUILD)/hash/scan_swap: $(SLICE_BUILD)/2_1_floorplan.odb $(SLICE_BUILD)/hash/floorplan flow/slice/scan_swap.tcl flow/common/scan_flops.tcl $(SLICE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/floorplan flow/slice/scan_swap.tcl flow/common/scan_flops.tcl $(SLICE_SETUP))

$(SLICE_BUILD)/2_2_scan.odb: $(SLICE_BUILD)/hash/scan_swap
	$(call slice_stage,scan_swap)

$(SLICE_BUILD)/hash/pdn: $(SLICE_BUILD)/2_2_scan.odb $(SLICE_BUILD)/hash/scan_swap flow/slice/pdn.tcl $(SLICE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/scan_swap flow/slice/pdn.tcl $(SLICE_SETUP))

$(SLICE_BUILD)/2_3_pdn.odb: $(SLICE_BUILD)/hash/pdn
	$(call slice_stage,pdn)

floorplan-slice: $(SLICE_BUILD)/2_3_pdn.odb

# Placement
$(SLICE_BUILD)/hash/global_place: $(SLICE_BUILD)/2_3_pdn.odb $(SLICE_BUILD)/hash/pdn flow/slice/global_place.tcl $(SLICE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/pdn flow/slice/global_place.tcl $(SLICE_SETUP))

$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_BUILD)/hash/global_place
	$(call slice_stage,global_place)

$(SLICE_BUILD)/hash/detail_place: $(SLICE_BUILD)/3_1_global_place.odb $(SLICE_BUILD)/hash/global_place flow/slice/detail_place.tcl $(SLICE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/global_place flow/slice/detail_place.tcl $(SLICE_SETUP))

$(SLICE_BUILD)/3_2_detail_place.odb: $(SLICE_BUILD)/hash/detail_place
	$(call slice_stage,detail_place)

$(SLICE_BUILD)/reports/3_2_detail_place.summary.txt: $(SLICE_BUILD)/3_2_detail_place.odb flow/slice/report.tcl
	$(call slice_stage,report,REPORT_STAGE=3_2_detail_place)

# Setup of the stages that write a summary
SLICE_ROUTE_SETUP = $(SLICE_SETUP) flow/slice/summary.tcl flow/slice/hold_margins.tcl

# Scan chains stitched by location on the placed database
$(SLICE_BUILD)/hash/scan_stitch: $(SLICE_BUILD)/3_2_detail_place.odb $(SLICE_BUILD)/hash/detail_place flow/slice/scan_stitch.tcl flow/common/scan_stitch.tcl $(SLICE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/detail_place flow/slice/scan_stitch.tcl flow/common/scan_stitch.tcl $(SLICE_SETUP))

$(SLICE_BUILD)/3_3_scan_stitch.odb: $(SLICE_BUILD)/hash/scan_stitch
	$(call slice_stage,scan_stitch)

stitch-slice: $(SLICE_BUILD)/3_3_scan_stitch.odb
	@column -t $(SLICE_BUILD)/reports/3_3_scan_stitch.chains.tsv

# Clock tree with setup and hold repair, from the database with its scan chains stitched
$(SLICE_BUILD)/hash/cts: $(SLICE_BUILD)/3_3_scan_stitch.odb $(SLICE_BUILD)/hash/scan_stitch flow/slice/cts.tcl $(SLICE_ROUTE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/scan_stitch flow/slice/cts.tcl $(SLICE_ROUTE_SETUP))

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/hash/cts
	$(call slice_stage,cts)

cts-slice: $(SLICE_BUILD)/4_cts.odb
	@cat $(SLICE_BUILD)/reports/4_cts.summary.txt

# Global routing with repair, then detailed routing with the rows filled
$(SLICE_BUILD)/hash/global_route: $(SLICE_BUILD)/4_cts.odb $(SLICE_BUILD)/hash/cts flow/slice/global_route.tcl $(SLICE_ROUTE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/cts flow/slice/global_route.tcl $(SLICE_ROUTE_SETUP))

$(SLICE_BUILD)/5_1_global_route.odb: $(SLICE_BUILD)/hash/global_route
	$(call slice_stage,global_route)

groute-slice: $(SLICE_BUILD)/5_1_global_route.odb
	@cat $(SLICE_BUILD)/reports/5_1_global_route.summary.txt

$(SLICE_BUILD)/hash/detail_route: $(SLICE_BUILD)/5_1_global_route.odb $(SLICE_BUILD)/hash/global_route flow/slice/detail_route.tcl $(SLICE_ROUTE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/global_route flow/slice/detail_route.tcl $(SLICE_ROUTE_SETUP))

$(SLICE_BUILD)/5_2_detail_route.odb: $(SLICE_BUILD)/hash/detail_route
	$(call slice_stage,detail_route)

route-slice: $(SLICE_BUILD)/5_2_detail_route.odb
	@cat $(SLICE_BUILD)/reports/5_2_detail_route.summary.txt

# Final database, DEF, netlist and extracted timing
$(SLICE_BUILD)/hash/final: $(SLICE_BUILD)/5_2_detail_route.odb $(SLICE_BUILD)/hash/detail_route flow/slice/final.tcl $(SLICE_ROUTE_SETUP) FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/detail_route flow/slice/final.tcl $(SLICE_ROUTE_SETUP))

$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v &: $(SLICE_BUILD)/hash/final
	$(call slice_stage,final)

final-slice: $(SLICE_BUILD)/6_final.odb
	@cat $(SLICE_BUILD)/reports/6_final.summary.txt

# GDS by KLayout, with the cells kept as instances. The macros have no layout in the platform and stay black boxes.
PYTHON_EXE ?= python3
SLICE_LEFS := $(SLICE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(SLICE_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(SLICE_PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_CELL_GDS := $(foreach flavour,L R SL,$(SLICE_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(SLICE_BUILD)/hash/gds: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/hash/final flow/common/stream_gds.py FORCE
	@$(call content_hash,$(SLICE_BUILD)/hash/final flow/common/stream_gds.py)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/hash/gds
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(SLICE_BUILD)/6_final.def --top rpu_slice \
	  --lyt $(SLICE_PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) \
	  --allow-empty 'fake.*' --out $@ 2>&1 | tee $(SLICE_BUILD)/logs/gds.log; exit $${PIPESTATUS[0]}

gds-slice: $(SLICE_BUILD)/6_final.gds

# Routed layout picture
$(SLICE_BUILD)/reports/routed.png: $(SLICE_BUILD)/6_final.odb flow/slice/image_routed.tcl
	$(call slice_stage,image_routed,REPORT_STAGE=6_final IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen)

runs/rpu_slice_routed.png: $(SLICE_BUILD)/reports/routed.png
	convert $< -colors 16 $@

# Layout picture, reduced to a few colours to keep it small
runs/rpu_slice_placed.png: $(SLICE_BUILD)/3_2_detail_place.odb flow/slice/image.tcl
	$(call slice_stage,image,REPORT_STAGE=3_2_detail_place IMAGE=$(CURDIR)/$(SLICE_BUILD)/reports/placed.png QT_QPA_PLATFORM=offscreen)
	convert $(SLICE_BUILD)/reports/placed.png -colors 8 $@

place-slice: $(SLICE_BUILD)/reports/3_2_detail_place.summary.txt runs/rpu_slice_placed.png
	@cat $<

# Floorplan and scan targets on a placed database
check-floorplan: $(SLICE_BUILD)/3_2_detail_place.odb
	FLOW_DIR=$(CURDIR)/flow/slice PLATFORM_DIR=$(SLICE_PLATFORM_DIR) CHECK_DESIGN=$(CURDIR)/$< \
	  openroad -exit -no_init -no_splash -threads $(SLICE_THREADS) scripts/check_floorplan.tcl

# The check must reject the generated bad floorplan, for each of its faults
BAD_FLOORPLAN_FAULTS := "not 11" "inside its halo" "is turned" "on M4" "on M7" "plain flop" "over 450"
tests/cases/bad_floorplan/bad_floorplan.def: tests/cases/bad_floorplan/generate.tcl
	PLATFORM_DIR=$(SLICE_PLATFORM_DIR) openroad -exit -no_init -no_splash $<

check-floorplan-bad: tests/cases/bad_floorplan/bad_floorplan.def
	mkdir -p build/tests
	if FLOW_DIR=$(CURDIR)/flow/slice PLATFORM_DIR=$(SLICE_PLATFORM_DIR) CHECK_DESIGN=$(CURDIR)/$< \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > build/tests/bad_floorplan.log 2>&1; then \
	  cat build/tests/bad_floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep FAIL build/tests/bad_floorplan.log
	for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "FAIL.*$$fault" build/tests/bad_floorplan.log || { echo "fault not found: $$fault"; exit 1; }; done
	@echo "check_floorplan rejected the bad floorplan for each of its faults"

# CI: synthesis, floorplan and global placement, then the stage checks, and the floorplan check on the legalized copy
ci-slice: $(SLICE_BUILD)/3_1_global_place.odb
	$(call slice_stage,ci_check,REPORT_STAGE=3_1_global_place CHECK_MODE=func,func)
	$(call slice_stage,ci_check,REPORT_STAGE=3_1_global_place CHECK_MODE=shift SDC_FILE=$(CURDIR)/constraints/rpu_slice.shift.sdc,shift)
	FLOW_DIR=$(CURDIR)/flow/slice PLATFORM_DIR=$(SLICE_PLATFORM_DIR) CHECK_DESIGN=$(CURDIR)/$(SLICE_BUILD)/3_1_legalized.odb \
	  openroad -exit -no_init -no_splash -threads $(SLICE_THREADS) scripts/check_floorplan.tcl
