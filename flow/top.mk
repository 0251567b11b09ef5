# TOP LAYOUT
# The top is laid out around four copies of the slice's abstract and timing views. Each stage reads
# the database of the one before and writes its own.
TOP_LAYOUT ?= build/peel_frc_pd
# The layout repeats exactly only at a fixed thread count, so each level pins its own: the top's
# layout of record was built at 8 threads, the slice's at 4 (SLICE_LAYOUT_THREADS in flow.mk).
TOP_LAYOUT_THREADS ?= 8
$(TOP_LAYOUT)/%: LAYOUT_THREADS = $(TOP_LAYOUT_THREADS)
# The top's layout flows read the slice's views written from the constraints of the layouts
# (FLOW_SDC_DIR); the hand-off set, the top's views and the checks read those written from the
# sign-off constraints.
TOP_LAYOUT_SLICE_VIEW ?= $(SLICE_BUILD)/views_built
TOP_SLICE_VIEW ?= $(SLICE_BUILD)/views
TOP_ENV = FLOW_BUILD=$(TOP_LAYOUT) FLOW_VIEW=$(VIEW_DIR) FLOW_NETLIST=$(TOP_NETLIST) SLICE_VIEW=$(TOP_LAYOUT_SLICE_VIEW)
TOP_COMMON := flow/common/read_view.tcl flow/common/rc.tcl flow/peel_frc/setup.tcl flow/peel_frc/reports.tcl \
              $(FLOW_SDC_DIR)/peel_frc.sdc $(VIEW_DIR)/removed.txt $(TOP_LAYOUT_SLICE_VIEW)/frc_slice_SS.lib

floorplan-peel_frc: $(TOP_LAYOUT)/2_floorplan.odb
pdn-peel_frc: $(TOP_LAYOUT)/3_pdn.odb
scan-peel_frc: $(TOP_LAYOUT)/4_scan.odb
place-peel_frc: $(TOP_LAYOUT)/5_place.odb
groute-peel_frc: $(TOP_LAYOUT)/5_groute.odb
picture-peel_frc: $(TOP_LAYOUT)/peel_frc.png

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/2_floorplan.sha,$(TOP_NETLIST) flow/peel_frc/floorplan.tcl $(TOP_COMMON)))
$(TOP_LAYOUT)/2_floorplan.odb: $(TOP_LAYOUT)/stamps/2_floorplan.sha
	$(call layout,flow/peel_frc/floorplan.tcl,$(TOP_LAYOUT)/logs/2_floorplan.log,$(TOP_ENV))

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/3_pdn.sha,$(TOP_LAYOUT)/2_floorplan.odb flow/peel_frc/pdn.tcl $(TOP_COMMON)))
$(TOP_LAYOUT)/3_pdn.odb: $(TOP_LAYOUT)/stamps/3_pdn.sha
	$(call layout,flow/peel_frc/pdn.tcl,$(TOP_LAYOUT)/logs/3_pdn.log,$(TOP_ENV))

# Scan flops and chains stitched by location after a first global placement.
$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/4_scan.sha,$(TOP_LAYOUT)/3_pdn.odb flow/peel_frc/scan.tcl $(TOP_COMMON)))
$(TOP_LAYOUT)/4_scan.odb: $(TOP_LAYOUT)/stamps/4_scan.sha
	$(call layout,flow/peel_frc/scan.tcl,$(TOP_LAYOUT)/logs/4_scan.log,$(TOP_ENV))

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/5_place.sha,$(TOP_LAYOUT)/4_scan.odb flow/peel_frc/place.tcl $(TOP_COMMON)))
$(TOP_LAYOUT)/5_place.odb: $(TOP_LAYOUT)/stamps/5_place.sha
	$(call layout,flow/peel_frc/place.tcl,$(TOP_LAYOUT)/logs/5_place.log,$(TOP_ENV))

# Global routing of the placement, with the congestion report that sizes the spine.
$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/5_groute.sha,$(TOP_LAYOUT)/5_place.odb flow/peel_frc/groute.tcl $(TOP_COMMON)))
$(TOP_LAYOUT)/5_groute.odb: $(TOP_LAYOUT)/stamps/5_groute.sha
	$(call layout,flow/peel_frc/groute.tcl,$(TOP_LAYOUT)/logs/5_groute.log,$(TOP_ENV))

# The picture is drawn by the open tool from the placed DEF, offscreen.
$(TOP_LAYOUT)/peel_frc.png: $(TOP_LAYOUT)/5_place.odb flow/peel_frc/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_LAYOUT)/5_place.def PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/peel_frc/picture.tcl > $(TOP_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/logs/picture.log; exit 1; }

check-floorplan-peel_frc: $(TOP_LAYOUT)/2_floorplan.odb $(TOP_LAYOUT)/5_place.odb scripts/check_top_floorplan.tcl
	$(call layout,scripts/check_top_floorplan.tcl,$(TOP_LAYOUT)/logs/check_floorplan.log,\
	  $(TOP_ENV) CHECK_STAGE=floorplan CHECK_DB=$(TOP_LAYOUT)/2_floorplan.odb)
	grep -h '^ok\|^FAIL\|^info\|^check_top_floorplan' $(TOP_LAYOUT)/logs/check_floorplan.log
	$(call layout,scripts/check_top_floorplan.tcl,$(TOP_LAYOUT)/logs/check_placed.log,\
	  $(TOP_ENV) CHECK_STAGE=placed CHECK_DB=$(TOP_LAYOUT)/5_place.odb)
	grep -h '^ok\|^FAIL\|^info\|^check_top_floorplan' $(TOP_LAYOUT)/logs/check_placed.log

.PHONY: floorplan-peel_frc pdn-peel_frc scan-peel_frc place-peel_frc groute-peel_frc picture-peel_frc check-floorplan-peel_frc
