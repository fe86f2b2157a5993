# Picture and cell report of the ECO's region in the slice

ECO_PICTURE_ODB = $(ECO_SLICE_BUILD)/6_final.odb
ECO_PICTURE_FROZEN_ODB = build/slice/6_final.odb
ECO_PICTURE_REPORT = $(ECO_SLICE_BUILD)/reports/eco_region.txt
ECO_PICTURE_PNG = runs/rpu_slice_eco_region.png
ECO_PICTURE_THREADS := 2

.PHONY: eco-picture

# The databases are read as they stand, so that a picture never starts a flow stage. The pictures are drawn in a scratch
# folder outside the checkout, and the picture replaces the last one only when the session ends well.
eco-picture:
	@for database in $(ECO_PICTURE_ODB) $(ECO_PICTURE_FROZEN_ODB); do \
	  test -f $$database || { echo "eco-picture: FAIL no database $$database"; exit 1; }; \
	done
	@mkdir -p $(dir $(ECO_PICTURE_REPORT))
	scratch=$$(mktemp -d) && \
	ECO_ODB=$(abspath $(ECO_PICTURE_ODB)) FROZEN_ODB=$(abspath $(ECO_PICTURE_FROZEN_ODB)) \
	  ECO_REPORT=$(abspath $(ECO_PICTURE_REPORT)) ECO_IMAGE=$$scratch/eco_region.png ECO_SCRATCH=$$scratch \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -gui -threads $(ECO_PICTURE_THREADS) \
	  flow/eco/image.tcl; \
	status=$$?; \
	[ $$status -eq 0 ] && [ -s $$scratch/eco_region.png ] && mv $$scratch/eco_region.png $(ECO_PICTURE_PNG); \
	moved=$$?; \
	rm -rf $$scratch; \
	[ $$moved -eq 0 ] || { echo "eco-picture: FAIL no picture, openroad exit status $$status"; exit 1; }
	@echo "eco-picture: $(ECO_PICTURE_PNG) and $(ECO_PICTURE_REPORT) written"
