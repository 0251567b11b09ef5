# TOP CLOCK TREE, ROUTING AND FINISH
# The stages after the top's placement, each from the database of the one before. The finish merges
# the slice's final layout into the top's GDS, so it waits for that and for the slice's views.
TOP_SLICE_GDS ?= $(SLICE_BUILD)/final.gds
TOP_ROUTE_COMMON := $(LAYOUT_HOOK_FILES) flow/common/read_view.tcl flow/common/rc.tcl flow/peel_frc/setup.tcl flow/peel_frc/reports.tcl \
                    $(FLOW_SDC_DIR)/peel_frc.sdc $(VIEW_DIR)/removed.txt $(TOP_LAYOUT_SLICE_VIEW)/frc_slice.lef \
                    $(foreach corner,SS TT FF,$(TOP_LAYOUT_SLICE_VIEW)/frc_slice_$(corner).lib)

cts-peel_frc: $(TOP_LAYOUT)/6_cts.odb
route-peel_frc: $(TOP_LAYOUT)/7_route.odb
eco-peel_frc: $(TOP_LAYOUT)/8_eco_ends.odb
final-peel_frc: $(TOP_LAYOUT)/final.gds

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/6_cts.sha,$(TOP_LAYOUT)/5_place.odb flow/peel_frc/cts.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/6_cts.odb: $(TOP_LAYOUT)/stamps/6_cts.sha
	$(call layout,flow/peel_frc/cts.tcl,$(TOP_LAYOUT)/logs/6_cts.log,$(TOP_ENV))

# The route stage also writes the extraction that the ECO stage times with.
$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/7_route.sha,$(TOP_LAYOUT)/6_cts.odb flow/peel_frc/route.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/7_route.odb: $(TOP_LAYOUT)/stamps/7_route.sha
	$(call layout,flow/peel_frc/route.tcl,$(TOP_LAYOUT)/logs/7_route.log,$(TOP_ENV))

$(TOP_LAYOUT)/7_route.spef: $(TOP_LAYOUT)/7_route.odb ;

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/8_eco.sha,\
  $(TOP_LAYOUT)/7_route.odb $(TOP_LAYOUT)/7_route.spef flow/peel_frc/eco.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/8_eco.odb: $(TOP_LAYOUT)/stamps/8_eco.sha
	$(call layout,flow/peel_frc/eco.tcl,$(TOP_LAYOUT)/logs/8_eco.log,$(TOP_ENV))

$(TOP_LAYOUT)/8_eco.spef: $(TOP_LAYOUT)/8_eco.odb ;

# A second round repairs hold in shift mode, where both clocks are the scan clock.
$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/8_eco_shift.sha,\
  $(TOP_LAYOUT)/8_eco.odb $(TOP_LAYOUT)/8_eco.spef flow/peel_frc/eco.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/8_eco_shift.odb: $(TOP_LAYOUT)/stamps/8_eco_shift.sha
	$(call layout,flow/peel_frc/eco.tcl,$(TOP_LAYOUT)/logs/8_eco_shift.log,$(TOP_ENV) ECO_MODE=shift)

$(TOP_LAYOUT)/8_eco_shift.spef: $(TOP_LAYOUT)/8_eco_shift.odb ;

# A last round repairs the functional mode again after the shift round's changes.
$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/8_eco_last.sha,\
  $(TOP_LAYOUT)/8_eco_shift.odb $(TOP_LAYOUT)/8_eco_shift.spef flow/peel_frc/eco.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/8_eco_last.odb: $(TOP_LAYOUT)/stamps/8_eco_last.sha
	$(call layout,flow/peel_frc/eco.tcl,$(TOP_LAYOUT)/logs/8_eco_last.log,$(TOP_ENV) ECO_ROUND=last)

$(TOP_LAYOUT)/8_eco_last.spef $(TOP_LAYOUT)/8_eco_last.v: $(TOP_LAYOUT)/8_eco_last.odb ;

# Input hold cells that sign-off's one-corner view does not need: each mode and corner in an
# open-tool session of its own on the last round's netlist and extraction, then the ports round.
PORT_HOLDS := $(TOP_LAYOUT)/port_holds
PORT_HOLDS_STA ?= openroad
PORT_HOLDS_MARGIN ?= 15
PORT_HOLDS_VIEWS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

# $(call port_holds_session,MODE,CORNER,PHASE)
define port_holds_session
	mkdir -p $(PORT_HOLDS)
	HANDOFF_LEVEL=peel_frc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(TOP_LAYOUT)/8_eco_last.v \
	HANDOFF_SPEF=$(TOP_LAYOUT)/8_eco_last.spef HANDOFF_SDC=$(FLOW_SDC_DIR)/peel_frc.sdc \
	HANDOFF_BLOCK_LEFS=$(TOP_LAYOUT_SLICE_VIEW)/frc_slice.lef \
	HANDOFF_BLOCK_LIBS=$(TOP_LAYOUT_SLICE_VIEW)/frc_slice_$(2).lib HANDOFF_VIEW=$(VIEW_DIR) HANDOFF_REPORT=/dev/null \
	PORT_HOLDS_PHASE=$(3) PORT_HOLDS_CANDIDATES=$(PORT_HOLDS)/candidates.txt PORT_HOLDS_OUT=$@ \
	  $(PORT_HOLDS_STA) -no_init -no_splash -threads 1 -exit flow/peel_frc/port_holds.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep -v WARNING $(@:.txt=.log) | tail -20; rm -f $@; exit 1; }
	grep -h '^port_holds' $(@:.txt=.log)
endef

$(PORT_HOLDS)/candidates.txt: $(TOP_LAYOUT)/8_eco_last.odb flow/peel_frc/port_holds.tcl scripts/sta_session.tcl
	$(call port_holds_session,func,SS,candidates)

$(PORT_HOLDS)/hold_%.txt: $(PORT_HOLDS)/candidates.txt
	$(call port_holds_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),hold)

$(PORT_HOLDS)/remove.txt: $(foreach view,$(PORT_HOLDS_VIEWS),$(PORT_HOLDS)/hold_$(view).txt) flow/peel_frc/port_holds_pick.tcl
	tclsh flow/peel_frc/port_holds_pick.tcl $(PORT_HOLDS)/candidates.txt $(PORT_HOLDS_MARGIN) $@ $(PORT_HOLDS)/pick.rpt \
	  $(foreach view,$(PORT_HOLDS_VIEWS),$(PORT_HOLDS)/hold_$(view).txt)

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/8_eco_ports.sha,\
  $(TOP_LAYOUT)/8_eco_last.odb $(TOP_LAYOUT)/8_eco_last.spef $(PORT_HOLDS)/remove.txt flow/peel_frc/eco.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/8_eco_ports.odb: $(TOP_LAYOUT)/stamps/8_eco_ports.sha
	$(call layout,flow/peel_frc/eco.tcl,$(TOP_LAYOUT)/logs/8_eco_ports.log,\
	  $(TOP_ENV) ECO_ROUND=ports ECO_PORT_HOLDS=$(PORT_HOLDS)/remove.txt)

$(TOP_LAYOUT)/8_eco_ports.spef $(TOP_LAYOUT)/8_eco_ports.v: $(TOP_LAYOUT)/8_eco_ports.odb ;

# The ports round's reroutes can bring other flops' inputs forward: the same sessions on its netlist
# and extraction list the ends under 6 ps of hold slack, and the ends round puts a hold cell before each.
PORT_HOLDS_SETUP_LIMIT ?= 80

# $(call port_holds_misses,MODE,CORNER)
define port_holds_misses
	HANDOFF_LEVEL=peel_frc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(TOP_LAYOUT)/8_eco_ports.v \
	HANDOFF_SPEF=$(TOP_LAYOUT)/8_eco_ports.spef HANDOFF_SDC=$(FLOW_SDC_DIR)/peel_frc.sdc \
	HANDOFF_BLOCK_LEFS=$(TOP_LAYOUT_SLICE_VIEW)/frc_slice.lef \
	HANDOFF_BLOCK_LIBS=$(TOP_LAYOUT_SLICE_VIEW)/frc_slice_$(2).lib HANDOFF_VIEW=$(VIEW_DIR) HANDOFF_REPORT=/dev/null \
	PORT_HOLDS_PHASE=misses PORT_HOLDS_CANDIDATES=$(PORT_HOLDS)/candidates.txt PORT_HOLDS_OUT=$@ \
	  $(PORT_HOLDS_STA) -no_init -no_splash -threads 1 -exit flow/peel_frc/port_holds.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep -v WARNING $(@:.txt=.log) | tail -20; rm -f $@; exit 1; }
	grep -h '^port_holds' $(@:.txt=.log)
endef

$(PORT_HOLDS)/misses_%.txt: $(TOP_LAYOUT)/8_eco_ports.odb
	$(call port_holds_misses,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(PORT_HOLDS)/ends.txt: $(foreach view,$(PORT_HOLDS_VIEWS),$(PORT_HOLDS)/misses_$(view).txt) flow/peel_frc/port_holds_ends.tcl
	tclsh flow/peel_frc/port_holds_ends.tcl $@ $(PORT_HOLDS)/ends.rpt $(PORT_HOLDS_SETUP_LIMIT) \
	  $(foreach view,$(PORT_HOLDS_VIEWS),$(PORT_HOLDS)/misses_$(view).txt)

$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/8_eco_ends.sha,\
  $(TOP_LAYOUT)/8_eco_ports.odb $(TOP_LAYOUT)/8_eco_ports.spef $(PORT_HOLDS)/ends.txt flow/peel_frc/eco.tcl $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/8_eco_ends.odb: $(TOP_LAYOUT)/stamps/8_eco_ends.sha
	$(call layout,flow/peel_frc/eco.tcl,$(TOP_LAYOUT)/logs/8_eco_ends.log,\
	  $(TOP_ENV) ECO_ROUND=ends ECO_HOLD_ENDS=$(PORT_HOLDS)/ends.txt)

# Fill, the final database, DEF and netlist, one SPEF a corner, and the GDS with the slice's layout.
$(eval $(call content_stamp,$(TOP_LAYOUT)/stamps/final.sha,\
  $(TOP_LAYOUT)/8_eco_ends.odb flow/peel_frc/final.tcl scripts/stream_gds.py $(TOP_SLICE_GDS) $(TOP_ROUTE_COMMON)))
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/stamps/final.sha
	$(call layout,flow/peel_frc/final.tcl,$(TOP_LAYOUT)/logs/final.log,$(TOP_ENV) SLICE_GDS=$(TOP_SLICE_GDS))
	grep -h '^stream_gds' $(TOP_LAYOUT)/logs/final.log

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v \
  $(foreach corner,SS TT FF,$(TOP_LAYOUT)/spef/peel_frc_$(corner).spef): $(TOP_LAYOUT)/final.gds ;

.PHONY: cts-peel_frc route-peel_frc eco-peel_frc final-peel_frc

# HAND-OFF VIEWS
# Abstract and one Liberty view per corner, each corner in a session of its own.
views-peel_frc: $(foreach corner,SS TT FF,$(TOP_LAYOUT)/views/peel_frc_$(corner).lib)

# The views are timed with the sign-off constraints and the slice's hand-off views.
$(TOP_LAYOUT)/views/peel_frc_%.lib: $(TOP_LAYOUT)/final.gds flow/peel_frc/views.tcl $(TOP_ROUTE_COMMON) \
  constraints/peel_frc.sdc $(TOP_SLICE_VIEW)/frc_slice.lef $(TOP_SLICE_VIEW)/frc_slice_%.lib
	$(call layout,flow/peel_frc/views.tcl,$(TOP_LAYOUT)/logs/views_$*.log,\
	  $(TOP_ENV) SLICE_VIEW=$(TOP_SLICE_VIEW) FLOW_SDC_DIR=constraints VIEW_CORNER=$*)

$(TOP_LAYOUT)/views/peel_frc.lef: $(TOP_LAYOUT)/views/peel_frc_SS.lib ;

.PHONY: views-peel_frc

