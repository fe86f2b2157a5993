# rpu_top flow targets after synthesis, and the slice abstract that they read

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/top
TOP_NETLIST ?= $(TOP_BUILD)/results/asap7/rpu_top/base/1_2_yosys.v
TOP_THREADS := 4
TOP_SDC := constraints/rpu_top.func.sdc
TOP_SETUP := flow/top/setup.tcl $(TOP_SDC)
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_IMAGE := runs/rpu_top_placed.png

# The abstract comes from the routed slice; give SLICE_ABSTRACT_SOURCE another stage's database for an early one
SLICE_ABSTRACT_SOURCE ?= build/slice/6_final.odb
SLICE_ABSTRACT_SDC := constraints/rpu_slice.func.sdc
SLICE_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_VIEWS := $(TOP_ABSTRACT)/rpu_slice.lef $(TOP_ABSTRACT)/rpu_slice_slow.lib \
               $(TOP_ABSTRACT)/rpu_slice_typical.lib $(TOP_ABSTRACT)/rpu_slice_fast.lib

# Rewrite a stage's input hash only when the content of its inputs changes, so that dates alone start nothing
top_hash = mkdir -p $(@D) && { sha256sum $(1)$(if $(2), && echo '$(2)'); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# One openroad session of the top's flow: $(1) script name, $(2) more variables, $(3) log name, $(4) more options
top_session = mkdir -p $(TOP_BUILD)/logs && \
  FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow/top) TOP_BUILD=$(abspath $(TOP_BUILD)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  SLICE_LEF=$(abspath $(TOP_ABSTRACT)/rpu_slice.lef) SLICE_LIB=$(abspath $(TOP_ABSTRACT)/rpu_slice_slow.lib) $(2) \
  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(4) -log $(TOP_BUILD)/logs/$(or $(3),$(1)).log \
  flow/top/$(1).tcl

.PHONY: FORCE abstract-slice floorplan-top place-top ci-top-early
FORCE:

# Slice abstract, one session for each corner
# A routed source is timed with the parasitics extracted beside it
SLICE_ABSTRACT_SPEF = $(wildcard $(SLICE_ABSTRACT_SOURCE:.odb=.spef))

$(TOP_BUILD)/hash/abstract: $(SLICE_ABSTRACT_SOURCE) flow/top/slice_abstract.tcl $(SLICE_ABSTRACT_SDC) FORCE
	@$(call top_hash,$(SLICE_ABSTRACT_SOURCE) $(SLICE_ABSTRACT_SPEF) flow/top/slice_abstract.tcl $(SLICE_ABSTRACT_SDC) $(SLICE_MACRO_LIBS))

$(SLICE_VIEWS) &: $(TOP_BUILD)/hash/abstract
	for corner in slow typical fast; do \
	  $(call top_session,slice_abstract,SLICE_TIMING_VIEWS=1 ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(TOP_ABSTRACT)) \
	    SLICE_ODB=$(abspath $(SLICE_ABSTRACT_SOURCE)) SLICE_SPEF=$(abspath $(SLICE_ABSTRACT_SPEF)) SLICE_SDC=$(abspath $(SLICE_ABSTRACT_SDC)) \
	    SLICE_MACRO_LIBS='$(SLICE_MACRO_LIBS)',slice_abstract_$$corner) || exit 1; \
	done

abstract-slice: $(SLICE_VIEWS)

# Floorplan: die, slices, spine rows, blockages and pins; then taps and grid
$(TOP_BUILD)/hash/floorplan: $(TOP_NETLIST) $(SLICE_VIEWS) flow/top/floorplan.tcl $(TOP_SETUP) FORCE
	@$(call top_hash,$(TOP_NETLIST) $(SLICE_VIEWS) flow/top/floorplan.tcl $(TOP_SETUP))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/hash/floorplan
	$(call top_session,floorplan)

$(TOP_BUILD)/hash/grid: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/hash/floorplan flow/top/grid.tcl FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/floorplan flow/top/grid.tcl)

$(TOP_BUILD)/2_2_grid.odb: $(TOP_BUILD)/hash/grid
	$(call top_session,grid)

floorplan-top: $(TOP_BUILD)/2_2_grid.odb

# Placement, its timing at the slow corner, and the layout picture
$(TOP_BUILD)/hash/place: $(TOP_BUILD)/2_2_grid.odb $(TOP_BUILD)/hash/grid flow/top/place.tcl flow/common/scan_flops.tcl FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/grid flow/top/place.tcl flow/common/scan_flops.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/hash/place
	$(call top_session,place)

$(TOP_BUILD)/hash/report: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/hash/place flow/top/report_place.tcl FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/place flow/top/report_place.tcl)

$(TOP_BUILD)/reports/place_timing.rpt: $(TOP_BUILD)/hash/report
	$(call top_session,report_place)

$(TOP_IMAGE): $(TOP_BUILD)/hash/report flow/top/image.tcl
	$(call top_session,image,TOP_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen,,-gui)

place-top: $(TOP_BUILD)/reports/place_timing.rpt $(TOP_IMAGE)
	@head -4 $<

# Constraints of the top on its synthesized netlist
ci-top-early: $(TOP_NETLIST) $(SLICE_VIEWS)
	signoff run signoff/rpu_top.toml --early $(TOP_NETLIST) --out build/signoff/ci/rpu_top.early -j $(TOP_THREADS)

# Back end: scan chains, clock trees and repair, global and detailed routing, fill, GDS
TOP_BACKEND_SETUP := flow/top/corners.tcl $(TOP_SDC)
TOP_BACKEND_VARIABLES := SLICE_FAST_LIB=$(abspath $(TOP_ABSTRACT)/rpu_slice_fast.lib)
top_stage = $(call top_session,$(1),$(TOP_BACKEND_VARIABLES) $(2),$(3))

.PHONY: stitch-top cts-top route-top eco-top final-top gds-top

# Scan chains of the top's own flops, stitched by location
$(TOP_BUILD)/hash/scan_stitch: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/hash/place flow/top/scan_stitch.tcl flow/common/scan_stitch.tcl FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/place flow/top/scan_stitch.tcl flow/common/scan_stitch.tcl)

$(TOP_BUILD)/3_3_scan_stitch.odb: $(TOP_BUILD)/hash/scan_stitch
	$(call top_session,scan_stitch)

stitch-top: $(TOP_BUILD)/3_3_scan_stitch.odb
	@cat $(TOP_BUILD)/reports/3_3_scan_stitch.summary.txt

$(TOP_BUILD)/hash/cts: $(TOP_BUILD)/3_3_scan_stitch.odb $(TOP_BUILD)/hash/scan_stitch $(SLICE_VIEWS) flow/top/cts.tcl $(TOP_BACKEND_SETUP) FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/scan_stitch $(SLICE_VIEWS) flow/top/cts.tcl $(TOP_BACKEND_SETUP))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/hash/cts
	$(call top_stage,cts)

cts-top: $(TOP_BUILD)/4_cts.odb
	@cat $(TOP_BUILD)/reports/4_cts.summary.txt

# Global routing with repair, then detailed routing with the spine rows filled
$(TOP_BUILD)/hash/global_route: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/hash/cts flow/top/global_route.tcl $(TOP_BACKEND_SETUP) FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/cts flow/top/global_route.tcl $(TOP_BACKEND_SETUP))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/hash/global_route
	$(call top_stage,global_route)

$(TOP_BUILD)/hash/detail_route: $(TOP_BUILD)/5_1_global_route.odb $(TOP_BUILD)/hash/global_route flow/top/detail_route.tcl $(TOP_BACKEND_SETUP) FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/global_route flow/top/detail_route.tcl $(TOP_BACKEND_SETUP))

$(TOP_BUILD)/5_2_detail_route.odb: $(TOP_BUILD)/hash/detail_route
	$(call top_stage,detail_route)

route-top: $(TOP_BUILD)/5_2_detail_route.odb
	@cat $(TOP_BUILD)/reports/5_1_global_route.summary.txt $(TOP_BUILD)/reports/5_2_detail_route.summary.txt

# Repair on the routed database with extracted parasitics, and routing of the touched nets, in three passes:
# each repairs what the one before left once its new nets are routed and extracted, the third with the kit's
# delay cells as well.
# A session that ends with status 3 has added a net on a pin without access points to the pass's retry list,
# and the pass runs again in a new session, at most four times. The database of a session that fails otherwise
# (router markers, say) is kept as <pass>.failed.odb, so that make never takes it for the pass's result.
# $(1) the database that the pass starts from, $(2) the pass, $(3) its hold margin in ps, $(4) 1 to allow delay
# cells
top_repair = rm -f $(TOP_BUILD)/$(2).retry_nets $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(2).failed.odb; \
  for session in 1 2 3 4; do \
    log=$(2); [ $$session -eq 1 ] || log=$(2)_$$session; \
    echo "$(2): session $$session, log $(TOP_BUILD)/logs/$$log.log"; \
    $(call top_stage,eco,ECO_INPUT=$(1) ECO_STAGE=$(2) ECO_HOLD_MARGIN=$(3) ECO_DELAY_CELLS=$(4),$$log) && exit 0; \
    status=$$?; \
    if [ $$status -ne 3 ]; then \
      [ ! -f $(TOP_BUILD)/$(2).odb ] || mv -f $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(2).failed.odb; exit $$status; \
    fi; \
  done; echo "$(2): FAIL a pin without access points remained after four sessions"; exit 1

$(TOP_BUILD)/hash/eco: $(TOP_BUILD)/5_2_detail_route.odb $(TOP_BUILD)/hash/detail_route flow/top/eco.tcl $(TOP_BACKEND_SETUP) FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/detail_route flow/top/eco.tcl $(TOP_BACKEND_SETUP),hold margin 12 without delay cells)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/hash/eco
	@$(call top_repair,5_2_detail_route,5_3_eco,12,0)

$(TOP_BUILD)/hash/eco_2: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/hash/eco FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/eco,hold margin 12 without delay cells)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/hash/eco_2
	@$(call top_repair,5_3_eco,5_4_eco,12,0)

$(TOP_BUILD)/hash/eco_3: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/hash/eco_2 FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/eco_2,hold margin 12 with delay cells)

$(TOP_BUILD)/5_5_eco.odb: $(TOP_BUILD)/hash/eco_3
	@$(call top_repair,5_4_eco,5_5_eco,12,1)

eco-top: $(TOP_BUILD)/5_5_eco.odb
	@cat $(addprefix $(TOP_BUILD)/reports/,5_3_eco.summary.txt 5_4_eco.summary.txt 5_5_eco.summary.txt)

# Final database, DEF, netlist and extracted timing
$(TOP_BUILD)/hash/final: $(TOP_BUILD)/5_5_eco.odb $(TOP_BUILD)/hash/eco_3 flow/top/final.tcl $(TOP_BACKEND_SETUP) FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/eco_3 flow/top/final.tcl $(TOP_BACKEND_SETUP))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/hash/final
	$(call top_stage,final)

final-top: $(TOP_BUILD)/6_final.odb
	@cat $(TOP_BUILD)/reports/6_final.summary.txt

# GDS by KLayout, each slice filled from the slice's own GDS
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_SLICE_GDS ?= build/slice/6_final.gds
TOP_LEFS := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(TOP_ABSTRACT)/rpu_slice.lef
TOP_CELL_GDS := $(foreach flavour,L R SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_BUILD)/hash/gds: $(TOP_BUILD)/6_final.def $(TOP_SLICE_GDS) $(TOP_BUILD)/hash/final flow/common/stream_gds.py FORCE
	@$(call top_hash,$(TOP_BUILD)/hash/final $(TOP_SLICE_GDS) flow/common/stream_gds.py)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/hash/gds
	mkdir -p $(TOP_BUILD)/logs
	set -o pipefail; python3 flow/common/stream_gds.py --def $(TOP_BUILD)/6_final.def --top rpu_top \
	  --lyt $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) $(TOP_SLICE_GDS) \
	  --allow-empty 'fake.*' --out $@ 2>&1 | tee $(TOP_BUILD)/logs/gds.log

gds-top: $(TOP_BUILD)/6_final.gds

# Routed layout picture, reduced to a few colours to keep it small
$(TOP_BUILD)/reports/routed.png: $(TOP_BUILD)/6_final.odb flow/top/image_routed.tcl
	$(call top_session,image_routed,TOP_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen,,-gui)

runs/rpu_top_routed.png: $(TOP_BUILD)/reports/routed.png
	convert $< -colors 16 $@

# Supply bumps as sign-off's power sources, from the grid; signoff/rpu_top.toml carries a copy under [power]
.PHONY: bumps-top
$(TOP_BUILD)/reports/bumps.toml: $(TOP_BUILD)/2_2_grid.odb flow/top/bumps.tcl
	$(call top_session,bumps,BUMPS_FILE=$(abspath $@))

bumps-top: $(TOP_BUILD)/reports/bumps.toml
	@head -3 $<
