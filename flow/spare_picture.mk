# Release 1.4: picture of the spare-cell clusters at both levels for the
# run record, included by the top Makefile

SPARE_PICTURE_SLICE ?= build/spare/slice/final
SPARE_PICTURE_EVB ?= build/spare/evb/final
SPARE_PICTURE_LEFS = $(CELL_LEFS) $(SPARE_PICTURE_SLICE)/evb_slice.lef

# The routed DEFs are plain prerequisites, not the layouts' GDS, so that
# drawing them never starts a layout run. The standard-cell LEF places
# each cell's centre.
.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE_SLICE)/evb_slice.def $(SPARE_PICTURE_EVB)/evb_top.def $(SPARE_PICTURE_LEFS) \
	    scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --slice $(SPARE_PICTURE_SLICE)/evb_slice.def \
	    --top $(SPARE_PICTURE_EVB)/evb_top.def --lef $(SPARE_PICTURE_LEFS) -o runs/spare_cells.png
