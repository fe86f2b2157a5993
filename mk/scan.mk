# Scan shift simulation of the gate netlists of both levels

FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD := build/scan
SCAN_THREADS := 3
SCAN_SIMULATOR ?= icarus
SCAN_SLICE_NETLIST ?= build/slice/6_final.v
SCAN_TOP_NETLIST ?= build/top/6_final.v
SCAN_BAD_CHAIN ?= 7
SCAN_NETLISTS := build/scan/netlists

# Cell models from the typical Liberty of each Vt, and the LEF for the physical cells
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(foreach group,AO OA SIMPLE,$(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_LEF := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SCAN_CELLS := $(SCAN_BUILD)/cells.v

scan_run = SCAN_DIR=$(SCAN_BUILD)/$(1) SCAN_SIMULATOR=$(SCAN_SIMULATOR) SCAN_THREADS=$(SCAN_THREADS) \
  SCAN_CELL_MODELS=$(SCAN_CELLS) bash tests/scan/scan_shift.sh

.PHONY: FORCE scan-shift scan-shift-slice scan-shift-top scan-shift-bad
FORCE:

$(SCAN_CELLS): tests/scan/cell_models.py
	mkdir -p $(@D)
	python3 tests/scan/cell_models.py --liberty $(SCAN_LIBERTY) --lef $(SCAN_LEF) --out $@

# Shift through every chain of each level. The top runs with the slice netlist in place of the abstract.
# A missing netlist fails the run, so the final netlists are not made here.
scan-shift-slice: $(SCAN_CELLS) $(filter $(SCAN_NETLISTS)/%,$(SCAN_SLICE_NETLIST))
	$(call scan_run,slice) slice $(SCAN_SLICE_NETLIST)

scan-shift-top: $(SCAN_CELLS) $(filter $(SCAN_NETLISTS)/%,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	$(call scan_run,top) top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

scan-shift: scan-shift-slice scan-shift-top

# Netlist of another stage's database, e.g. build/scan/netlists/slice_3_3_scan_stitch.v from
# build/slice/3_3_scan_stitch.odb, written again when the database is newer
scan_netlist = if [ ! -f $@ ] || [ $(1) -nt $@ ] || [ tests/scan/write_netlist.tcl -nt $@ ]; then \
  mkdir -p $(@D) && echo "scan: writing $@ from $(1)" && \
  SCAN_DATABASE=$(1) SCAN_NETLIST=$@ openroad -exit -no_init -no_splash -threads $(SCAN_THREADS) \
    -log $(@:.v=.log) tests/scan/write_netlist.tcl > /dev/null || { tail -5 $(@:.v=.log); exit 1; }; fi

$(SCAN_NETLISTS)/slice_%.v: FORCE
	@$(call scan_netlist,build/slice/$*.odb)

$(SCAN_NETLISTS)/top_%.v: FORCE
	@$(call scan_netlist,build/top/$*.odb)

# Cut one link of a slice chain; the simulation must reject exactly that chain. Then bypass one flop of it;
# the chain still shifts, and the simulation must reject the flop count.
scan-shift-bad: $(SCAN_CELLS) $(filter $(SCAN_NETLISTS)/%,$(SCAN_SLICE_NETLIST))
	python3 tests/cases/bad_scan_chain/cut_chain.py --netlist $(SCAN_SLICE_NETLIST) --chain $(SCAN_BAD_CHAIN) \
	  --out $(SCAN_BUILD)/bad/rpu_slice.v
	@if $(call scan_run,bad) slice $(SCAN_BUILD)/bad/rpu_slice.v > $(SCAN_BUILD)/bad/run.log 2>&1; then \
	  cat $(SCAN_BUILD)/bad/run.log; echo "scan-shift-bad: the simulation passed a cut chain"; exit 1; fi
	@cat $(SCAN_BUILD)/bad/run.log
	@failed=$$(sed -n 's/^scan: chain \([0-9]*\) FAIL.*/\1/p' $(SCAN_BUILD)/bad/run.log | sort -u | tr '\n' ' '); \
	if [ "$$failed" != "$(SCAN_BAD_CHAIN) " ]; then \
	  echo "scan-shift-bad: failed chains '$$failed', only chain $(SCAN_BAD_CHAIN) expected"; exit 1; fi
	@echo "scan-shift-bad: the simulation rejected chain $(SCAN_BAD_CHAIN), and only that chain"
	python3 tests/cases/bad_scan_chain/cut_chain.py --netlist $(SCAN_SLICE_NETLIST) --chain $(SCAN_BAD_CHAIN) \
	  --bypass --out $(SCAN_BUILD)/bypass/rpu_slice.v
	@if $(call scan_run,bypass) slice $(SCAN_BUILD)/bypass/rpu_slice.v > $(SCAN_BUILD)/bypass/run.log 2>&1; then \
	  cat $(SCAN_BUILD)/bypass/run.log; echo "scan-shift-bad: the simulation passed a bypassed flop"; exit 1; fi
	@cat $(SCAN_BUILD)/bypass/run.log
	@grep -q "^SCAN FAIL: the chains hold" $(SCAN_BUILD)/bypass/run.log || \
	  { echo "scan-shift-bad: the bypassed flop failed for another reason"; exit 1; }
	@echo "scan-shift-bad: the simulation rejected the flop count with one flop bypassed"
