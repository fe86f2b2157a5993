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

# Every bench run on the patched RTL, with the reference model on the one-tick-inside rule
bench-eco:
	$(MAKE) --no-print-directory bench-quick ECO=1

# Synthesis of the patched slice, with the frozen slice's settings, for the ECO's netlist and its cost
ECO_SLICE_BUILD := $(ECO_DIR)/slice
ECO_SLICE_NETLIST := $(ECO_SLICE_BUILD)/results/asap7/rpu_slice/base/1_2_yosys.v
ECO_SLICE_RTL = $(ECO_RTL)/common/rpu_pkg.sv \
  $(filter-out %/rpu_pkg.sv,$(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/common/*.sv)))) \
  $(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/slice/*.sv)))

.PHONY: synth-eco

$(ECO_SLICE_NETLIST): $(ECO_STAMP) flow/orfs/rpu_slice.mk
	$(call orfs_synth,rpu_slice,eco/slice) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_SLICE_RTL))" clean_synth
	$(call orfs_synth,rpu_slice,eco/slice) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_SLICE_RTL))" synth
	grep -E " cells$$|Chip area" $(ECO_SLICE_BUILD)/reports/asap7/rpu_slice/base/synth_stat.txt | tail -3

synth-eco: $(ECO_SLICE_NETLIST)
