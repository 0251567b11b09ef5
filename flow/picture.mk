# FLOORPLAN PICTURE
# Drawn from the top's layout of record with the slice's abstract and layout, for the README.
PICTURE_DEF ?= $(TOP_LAYOUT)/final.def
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture: runs/peel_frc_floorplan.png

runs/peel_frc_floorplan.png: $(PICTURE_DEF) $(SLICE_BUILD)/final.def $(SLICE_BUILD)/views/frc_slice.lef \
                             scripts/floorplan_picture.py
	$(PICTURE_PYTHON) scripts/floorplan_picture.py $(PICTURE_DEF) $@ --lef-dir $(VIEW_DIR)/lef \
	  --slice-lef $(SLICE_BUILD)/views/frc_slice.lef --slice-def $(SLICE_BUILD)/final.def

.PHONY: picture
