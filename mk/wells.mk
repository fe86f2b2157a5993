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

.PHONY: well-taps well-taps-bad well-points well-points-bad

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

# Points that the LVS well item reports, as X,Y in um, and the layout that they belong to
WELL_POINTS ?=
WELL_DEF ?= build/top/6_final.def
WELL_BLOCKS ?= rpu_slice=build/slice/6_final.def
WELL_POINTS_REPORT ?= $(CHECKS_DIR)/well_points.txt

# The merged n-well piece at each point, the tap areas in it and the tap cell that draws the nearest
well-points:
	@$(call well_inputs,well-points,$(WELL_GDS))
	@[ -n "$(WELL_POINTS)" ] || { echo "well-points: FAIL cannot run: WELL_POINTS is empty"; exit 1; }
	@$(call check_session,well-points,$(WELL_POINTS_REPORT),$(basename $(WELL_POINTS_REPORT)).log, \
	  "$$PYTHON_EXE" scripts/well_points.py $(WELL_GDS) $(WELL_TOP) $(WELL_POINTS_REPORT) --def $(WELL_DEF) \
	    $(addprefix --block ,$(WELL_BLOCKS)) $(addprefix --point ,$(WELL_POINTS)))

# Pass only when the listing fails on a point in an n-well piece that the slice without its west taps leaves untapped
well-points-bad: well-taps-bad
	@point=$$(awk '/^First untapped pieces/ { getline; printf "%.3f,%.3f", ($$1 + $$3) / 2, ($$2 + $$4) / 2; exit }' \
	  $(WELL_BAD_DIR)/well_taps.txt); \
	[ -n "$$point" ] || { echo "well-points-bad: no untapped piece listed in $(WELL_BAD_DIR)/well_taps.txt"; exit 1; }; \
	status=0; \
	"$$PYTHON_EXE" scripts/well_points.py $(WELL_BAD_GDS) rpu_slice $(WELL_BAD_DIR)/well_points.txt \
	  --def $(WELL_BAD_SOURCE:.gds=.def) --point $$point > $(WELL_BAD_DIR)/well_points.log 2>&1 || status=$$?; \
	cat $(WELL_BAD_DIR)/well_points.log; \
	if [ $$status -ne 1 ]; then echo "well-points-bad: status $$status, not 1, at the untapped point $$point"; exit 1; fi; \
	grep -q "^FAIL 1 points lie in n-well pieces without a tap" $(WELL_BAD_DIR)/well_points.log \
	  || { echo "well-points-bad: the failure names no untapped piece"; exit 1; }; \
	echo "well-points-bad: the listing rejected the point $$point of the slice without its west taps"
