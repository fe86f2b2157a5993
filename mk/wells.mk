# N-well taps of the final GDS

WELL_GDS ?= build/top/6_final.gds
WELL_TOP ?= rpu_top
WELL_REPORT ?= $(CHECKS_DIR)/well_taps.txt
WELL_LOG = $(basename $(WELL_REPORT)).log

WELL_BAD_SOURCE ?= build/slice/6_final.gds
WELL_BAD_DIR = $(CHECKS_DIR)/well_taps_bad
WELL_BAD_GDS = $(WELL_BAD_DIR)/rpu_slice_west_untapped.gds

# Copy a slice GDS without the tap cells whose centre lies in the west half of the slice
define well_bad_program
import sys
import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
slice_cell = layout.cell("rpu_slice")
middle = slice_cell.bbox().center().x
taps = [inst for inst in slice_cell.each_inst()
        if inst.cell.name.startswith("TAPCELL") and inst.bbox().center().x < middle]
kept = sum(1 for inst in slice_cell.each_inst() if inst.cell.name.startswith("TAPCELL")) - len(taps)
for inst in taps:
    inst.delete()
print(f"well-taps-bad: removed {len(taps)} tap cells west of x = {middle * layout.dbu:.3f} um, kept {kept}")
if not taps or not kept:
    sys.exit("well-taps-bad: the slice has no tap cells on one side")
layout.write(target)
print(f"well-taps-bad: wrote {target}")
endef
export well_bad_program

# Fail early on a missing interpreter or GDS: $(1) target, $(2) GDS
well_inputs = [ -n "$$PYTHON_EXE" ] || { echo "$(1): FAIL cannot run: PYTHON_EXE is not set"; exit 1; }; \
  [ -f $(2) ] || { echo "$(1): FAIL cannot run: no file $(2)"; exit 1; }

.PHONY: well-taps well-taps-bad

# Every merged n-well piece of the die must hold a well tap
well-taps:
	@$(call well_inputs,well-taps,$(WELL_GDS))
	@mkdir -p $(dir $(WELL_REPORT))
	@$(call check_session,well-taps,$(WELL_REPORT),$(WELL_LOG), \
	  "$$PYTHON_EXE" scripts/well_taps.py $(WELL_GDS) $(WELL_TOP) $(WELL_REPORT))

# Pass only when the check finds untapped n-well in the slice with its west taps removed
well-taps-bad:
	@$(call well_inputs,well-taps-bad,$(WELL_BAD_SOURCE))
	rm -rf $(WELL_BAD_DIR)
	mkdir -p $(WELL_BAD_DIR)
	"$$PYTHON_EXE" -c "$$well_bad_program" $(WELL_BAD_SOURCE) $(WELL_BAD_GDS)
	@status=0; \
	$(call check_session,well-taps,$(WELL_BAD_DIR)/well_taps.txt,$(WELL_BAD_DIR)/well_taps.log, \
	  "$$PYTHON_EXE" scripts/well_taps.py $(WELL_BAD_GDS) rpu_slice $(WELL_BAD_DIR)/well_taps.txt) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "well-taps-bad: the check passed the slice without its west taps"; exit 1; fi; \
	if grep -q "FAIL cannot run" $(WELL_BAD_DIR)/well_taps.log || [ $$status -ne 1 ]; then \
	  echo "well-taps-bad: the check could not run (status $$status), so it judged nothing"; exit 1; fi; \
	grep -q "FAIL [0-9]* n-well pieces reach no tap" $(WELL_BAD_DIR)/well_taps.log \
	  || { echo "well-taps-bad: the failure names no untapped n-well"; exit 1; }; \
	echo "well-taps-bad: the check rejected the slice without its west taps"
