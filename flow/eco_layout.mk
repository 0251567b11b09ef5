# RELEASE 1.1 LAYOUT
# The patch enters the routed top of release 1.0 with every start cell in place. Each stage reads the
# database of the one before and writes its own, so make restarts from the stage whose inputs changed.
ECO_START ?= $(TOP_LAYOUT)/final.odb
ECO_START_SPEF ?= $(TOP_LAYOUT)/spef/peel_frc_%s.spef
ECO_PATCH ?= $(ECO_BUILD)/patch/patch.txt
# The top's layout of record was built at 8 threads, and the layout repeats only at a fixed count.
ECO_LAYOUT_THREADS ?= 8
$(ECO_BUILD)/%: LAYOUT_THREADS = $(ECO_LAYOUT_THREADS)

# Slack targets of the patch's paths in the flow's view, in ps. Release 1.0's top met setup by
# +19.2 ps in sign-off, and hold by +4.8 ps there and by +1.4 ps in the flow's two-corner view. The
# hold target is the margin of release 1.0's ECO rounds, so no patch path ends below either figure.
ECO_SETUP_TARGET ?= 20
ECO_HOLD_TARGET ?= 6

ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_VIEW=$(VIEW_DIR) SLICE_VIEW=$(TOP_LAYOUT_SLICE_VIEW) \
          ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)
ECO_COMMON := flow/eco/common.tcl $(TOP_ROUTE_COMMON)
ECO_CHANGES := $(foreach stage,eco_place eco_repair_func eco_repair,$(ECO_BUILD)/$(stage)_changes.txt)

eco-place-peel_frc: $(ECO_BUILD)/eco_place.odb $(foreach mode,func shift,$(ECO_BUILD)/reports/timing_start_$(mode).rpt)
eco-route-peel_frc: $(ECO_BUILD)/eco_route.odb $(foreach mode,func shift,$(ECO_BUILD)/reports/timing_eco_route_$(mode).rpt)
eco-repair-peel_frc: $(ECO_BUILD)/eco_repair.odb $(foreach mode,func shift,$(ECO_BUILD)/reports/timing_eco_repair_$(mode).rpt)
eco-final-peel_frc: $(ECO_BUILD)/final.gds $(foreach mode,func shift,$(ECO_BUILD)/reports/timing_final_$(mode).rpt)

# $(call eco_timing,MODE,DATABASE,SPEF,CHANGES[,STRICT]) writes the report $@, and with STRICT at 1
# a miss of the patch's paths fails.
define eco_timing
	$(call layout,flow/eco/timing.tcl,$(ECO_BUILD)/logs/$(notdir $(basename $@)).log,\
	  $(ECO_ENV) ECO_MODE=$(1) ECO_TIMING_DB=$(2) ECO_TIMING_SPEF=$(3) ECO_CHANGES="$(4)" \
	  ECO_TIMING_STRICT=$(or $(5),0) ECO_TIMING_REPORT=$@)
	grep -h '^eco_timing' $@
endef

# The targets enter the repair's stamp through a file that changes only with their values.
$(ECO_BUILD)/eco_targets.txt: FORCE
	@mkdir -p $(@D)
	@echo "setup $(ECO_SETUP_TARGET) hold $(ECO_HOLD_TARGET)" > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# PLACEMENT
# The patch, its new cells on spans of the start's fillers, and the record of the start cells.
$(eval $(call content_stamp,$(ECO_BUILD)/stamps/eco_place.sha,$(ECO_START) $(ECO_PATCH) flow/eco/place.tcl $(ECO_COMMON)))
$(ECO_BUILD)/eco_place.odb: $(ECO_BUILD)/stamps/eco_place.sha
	$(call layout,flow/eco/place.tcl,$(ECO_BUILD)/logs/eco_place.log,$(ECO_ENV) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH))
	grep -h '^eco_place\|cells placed\|^eco: start' $(ECO_BUILD)/logs/eco_place.log

$(ECO_BUILD)/eco_place_changes.txt $(ECO_BUILD)/start_cells.txt: $(ECO_BUILD)/eco_place.odb ;

# The start's own paths through what the patch touches, on its final extraction.
$(ECO_BUILD)/reports/timing_start_%.rpt: $(ECO_BUILD)/eco_place.odb flow/eco/timing.tcl $(ECO_BUILD)/eco_targets.txt
	$(call eco_timing,$*,$(ECO_START),$(ECO_START_SPEF),$(ECO_BUILD)/eco_place_changes.txt)

# ROUTE
$(eval $(call content_stamp,$(ECO_BUILD)/stamps/eco_route.sha,\
  $(ECO_BUILD)/eco_place.odb $(ECO_BUILD)/eco_place_changes.txt flow/eco/route.tcl $(ECO_COMMON)))
$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/stamps/eco_route.sha
	$(call layout,flow/eco/route.tcl,$(ECO_BUILD)/logs/eco_route.log,$(ECO_ENV))
	grep -h '^eco' $(ECO_BUILD)/logs/eco_route.log

$(ECO_BUILD)/eco_route.spef: $(ECO_BUILD)/eco_route.odb ;

$(ECO_BUILD)/reports/timing_eco_route_%.rpt: $(ECO_BUILD)/eco_route.odb flow/eco/timing.tcl $(ECO_BUILD)/eco_targets.txt
	$(call eco_timing,$*,$(ECO_BUILD)/eco_route.odb,$(ECO_BUILD)/eco_route.spef,$(ECO_BUILD)/eco_place_changes.txt)

# REPAIR
# A functional round and a shift round, each on the patch's own cells and nets alone. A round whose
# patch paths meet the targets keeps the database as it is.
$(eval $(call content_stamp,$(ECO_BUILD)/stamps/eco_repair.sha,\
  $(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/eco_route.spef $(ECO_BUILD)/eco_place_changes.txt $(ECO_BUILD)/eco_targets.txt \
  flow/eco/repair.tcl $(ECO_COMMON)))
$(ECO_BUILD)/eco_repair.odb: $(ECO_BUILD)/stamps/eco_repair.sha
	$(call layout,flow/eco/repair.tcl,$(ECO_BUILD)/logs/eco_repair_func.log,$(ECO_ENV) ECO_MODE=func)
	grep -h '^eco' $(ECO_BUILD)/logs/eco_repair_func.log
	$(call layout,flow/eco/repair.tcl,$(ECO_BUILD)/logs/eco_repair_shift.log,$(ECO_ENV) ECO_MODE=shift)
	grep -h '^eco' $(ECO_BUILD)/logs/eco_repair_shift.log

$(ECO_BUILD)/eco_repair.spef $(ECO_BUILD)/eco_repair_func_changes.txt $(ECO_BUILD)/eco_repair_changes.txt: \
  $(ECO_BUILD)/eco_repair.odb ;

$(ECO_BUILD)/reports/timing_eco_repair_%.rpt: $(ECO_BUILD)/eco_repair.odb flow/eco/timing.tcl $(ECO_BUILD)/eco_targets.txt
	$(call eco_timing,$*,$(ECO_BUILD)/eco_repair.odb,$(ECO_BUILD)/eco_repair.spef,$(ECO_CHANGES),1)

# FINISH
# Fill, the final database, DEF and netlist, one SPEF a corner, the list of start cells taken out,
# and the GDS with the slice's layout.
$(eval $(call content_stamp,$(ECO_BUILD)/stamps/final.sha,\
  $(ECO_BUILD)/eco_repair.odb $(ECO_CHANGES) $(ECO_BUILD)/start_cells.txt flow/eco/final.tcl scripts/stream_gds.py \
  $(TOP_SLICE_GDS) $(ECO_COMMON)))
# The repair's timing reports come first, so that a miss stops make before the stream is written.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/final.sha | $(foreach mode,func shift,$(ECO_BUILD)/reports/timing_eco_repair_$(mode).rpt)
	$(call layout,flow/eco/final.tcl,$(ECO_BUILD)/logs/final.log,$(ECO_ENV) SLICE_GDS=$(TOP_SLICE_GDS))
	grep -h '^stream_gds\|^eco' $(ECO_BUILD)/logs/final.log

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/frozen_except.txt \
  $(foreach corner,SS TT FF,$(ECO_BUILD)/spef/peel_frc_$(corner).spef): $(ECO_BUILD)/final.gds ;

$(ECO_BUILD)/reports/timing_final_%.rpt: $(ECO_BUILD)/final.gds flow/eco/timing.tcl $(ECO_BUILD)/eco_targets.txt
	$(call eco_timing,$*,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/spef/peel_frc_%s.spef,$(ECO_CHANGES),1)

# HAND-OFF VIEWS
# Release 1.0's view script on the final database, one corner a session.
views-peel_frc_eco: $(foreach corner,SS TT FF,$(ECO_BUILD)/views/peel_frc_$(corner).lib) $(ECO_BUILD)/views/peel_frc.lef

# The views are timed with the sign-off constraints and the slice's hand-off views.
$(ECO_BUILD)/views/peel_frc_%.lib: $(ECO_BUILD)/final.gds flow/peel_frc/views.tcl $(TOP_ROUTE_COMMON) \
  constraints/peel_frc.sdc $(TOP_SLICE_VIEW)/frc_slice.lef $(TOP_SLICE_VIEW)/frc_slice_%.lib
	$(call layout,flow/peel_frc/views.tcl,$(ECO_BUILD)/logs/views_$*.log,\
	  $(ECO_ENV) SLICE_VIEW=$(TOP_SLICE_VIEW) FLOW_SDC_DIR=constraints VIEW_CORNER=$*)

$(ECO_BUILD)/views/peel_frc.lef: $(ECO_BUILD)/views/peel_frc_SS.lib ;

.PHONY: eco-place-peel_frc eco-route-peel_frc eco-repair-peel_frc eco-final-peel_frc views-peel_frc_eco
