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
