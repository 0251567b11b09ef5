# FLOORPLAN PICTURE
# Drawn from the delivered top with the slice's abstract and layout, for the README.
PICTURE_DEF ?= $(TOP_FINAL)/final.def
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture: runs/peel_frc_floorplan.png

runs/peel_frc_floorplan.png: $(PICTURE_DEF) $(SLICE_BUILD)/final.def $(SLICE_BUILD)/views/frc_slice.lef \
                             scripts/floorplan_picture.py
	$(PICTURE_PYTHON) scripts/floorplan_picture.py $(PICTURE_DEF) $@ --lef-dir $(VIEW_DIR)/lef \
	  --slice-lef $(SLICE_BUILD)/views/frc_slice.lef --slice-def $(SLICE_BUILD)/final.def

.PHONY: picture

# The routed slice, drawn by the open tool from its final DEF, offscreen.
slice-picture: runs/frc_slice_final.png

runs/frc_slice_final.png: $(SLICE_BUILD)/final.def flow/frc_slice/picture.tcl
	FLOW_BUILD=$(SLICE_BUILD) FLOW_VIEW=$(VIEW_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/frc_slice/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/logs/picture.log; exit 1; }

.PHONY: slice-picture
