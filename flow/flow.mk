# CONTENT STAMPS
# A stage depends on a stamp of its inputs, rewritten only when some input's content changes, so a
# file that is touched or rebuilt unchanged redoes nothing downstream. The new stamp is written
# under the shell's process number, so two makes in one folder do not race on it.
.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,INPUTS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# APPROVED VIEW
VIEW_DIR ?= build/view

view: $(VIEW_DIR)/removed.txt

$(eval $(call content_stamp,build/stamps/view.sha,scripts/setup_view.tcl))
$(VIEW_DIR)/removed.txt: build/stamps/view.sha
	tclsh scripts/setup_view.tcl $(VIEW_DIR)

# RTL
# ENGINES=1 on the command line synthesizes a trial with a copy of the package in the build folder.
ifeq ($(ENGINES),)
SYNTH_PACKAGE := rtl/frc_pkg.sv
SYNTH_TAG :=
else
SYNTH_PACKAGE := build/flow/engines$(ENGINES)/frc_pkg.sv
SYNTH_TAG := _engines$(ENGINES)

$(SYNTH_PACKAGE): rtl/frc_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $(ENGINES);/' $< > $@
	grep -q 'localparam int ENGINES = $(ENGINES);' $@
endif
RTL_SOURCES ?= $(SYNTH_PACKAGE) $(filter-out rtl/frc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS
SLICE_BUILD ?= build/frc_slice
# The slice's layout of record was built at 4 threads; the top pins its own count (flow/top.mk).
SLICE_LAYOUT_THREADS ?= 4
$(SLICE_BUILD)/%: LAYOUT_THREADS = $(SLICE_LAYOUT_THREADS)
TOP_BUILD ?= build/peel_frc
SLICE_NETLIST := $(SLICE_BUILD)/synth$(SYNTH_TAG)/synth.v
TOP_NETLIST := $(TOP_BUILD)/synth$(SYNTH_TAG)/synth.v

synth-frc_slice: $(SLICE_NETLIST)
synth-peel_frc: $(TOP_NETLIST)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/synth$(SYNTH_TAG).sha,\
  $(RTL_SOURCES) $(FLOW_SDC_DIR)/frc_slice.sdc tools/synth.tcl $(VIEW_DIR)/removed.txt))
$(SLICE_NETLIST): $(SLICE_BUILD)/stamps/synth$(SYNTH_TAG).sha
	$(call synthesize,frc_slice,$(@D),$(FLOW_SDC_DIR)/frc_slice.sdc,$(RTL_SOURCES),none)

# The slice is a hardened block at the top, so the top is built with it as a black box.
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/synth$(SYNTH_TAG).sha,\
  $(RTL_SOURCES) $(FLOW_SDC_DIR)/peel_frc.sdc tools/synth.tcl $(VIEW_DIR)/removed.txt))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth$(SYNTH_TAG).sha
	$(call synthesize,peel_frc,$(@D),$(FLOW_SDC_DIR)/peel_frc.sdc,$(RTL_SOURCES),frc_slice)

# SLICE LAYOUT
# Each stage reads the database of the one before and writes its own, so make restarts from the
# first stage whose inputs changed.
SLICE_COMMON := flow/common/read_view.tcl flow/common/rc.tcl flow/common/load_stage.tcl \
                flow/frc_slice/setup.tcl $(FLOW_SDC_DIR)/frc_slice.sdc $(VIEW_DIR)/removed.txt

$(SLICE_BUILD)/%: export FLOW_BUILD = $(SLICE_BUILD)
$(SLICE_BUILD)/%: export FLOW_VIEW = $(VIEW_DIR)

floorplan-frc_slice: $(SLICE_BUILD)/2_floorplan.odb
pdn-frc_slice: $(SLICE_BUILD)/3_pdn.odb
scan-frc_slice: $(SLICE_BUILD)/4_scan.odb
place-frc_slice: $(SLICE_BUILD)/5_place.odb
cts-frc_slice: $(SLICE_BUILD)/6_cts.odb
route-frc_slice: $(SLICE_BUILD)/7_route.odb
eco-frc_slice: $(SLICE_BUILD)/8_eco.odb
final-frc_slice: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds
views-frc_slice: $(foreach corner,SS TT FF,$(SLICE_BUILD)/views/frc_slice_$(corner).lib) $(SLICE_BUILD)/views/frc_slice.lef

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/2_floorplan.sha,$(SLICE_BUILD)/synth/synth.v flow/frc_slice/floorplan.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/stamps/2_floorplan.sha
	$(call layout,flow/frc_slice/floorplan.tcl,$(SLICE_BUILD)/logs/2_floorplan.log)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/3_pdn.sha,$(SLICE_BUILD)/2_floorplan.odb flow/frc_slice/pdn.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/stamps/3_pdn.sha
	$(call layout,flow/frc_slice/pdn.tcl,$(SLICE_BUILD)/logs/3_pdn.log)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/4_scan.sha,$(SLICE_BUILD)/3_pdn.odb flow/frc_slice/scan.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/stamps/4_scan.sha
	$(call layout,flow/frc_slice/scan.tcl,$(SLICE_BUILD)/logs/4_scan.log)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/5_place.sha,$(SLICE_BUILD)/4_scan.odb flow/frc_slice/place.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/stamps/5_place.sha
	$(call layout,flow/frc_slice/place.tcl,$(SLICE_BUILD)/logs/5_place.log)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/6_cts.sha,$(SLICE_BUILD)/5_place.odb flow/frc_slice/cts.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/stamps/6_cts.sha
	$(call layout,flow/frc_slice/cts.tcl,$(SLICE_BUILD)/logs/6_cts.log)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/7_route.sha,$(SLICE_BUILD)/6_cts.odb flow/frc_slice/route.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/7_route.odb: $(SLICE_BUILD)/stamps/7_route.sha
	$(call layout,flow/frc_slice/route.tcl,$(SLICE_BUILD)/logs/7_route.log)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/8_eco.sha,$(SLICE_BUILD)/7_route.odb flow/frc_slice/eco.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/8_eco.odb: $(SLICE_BUILD)/stamps/8_eco.sha
	$(call layout,flow/frc_slice/eco.tcl,$(SLICE_BUILD)/logs/8_eco.log)

SLICE_CORNERS := SS TT FF
SLICE_SPEF := $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/spef/frc_slice_$(corner).spef)

$(eval $(call content_stamp,$(SLICE_BUILD)/stamps/final.sha,$(SLICE_BUILD)/8_eco.odb flow/frc_slice/final.tcl $(SLICE_COMMON)))
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/stamps/final.sha
	$(call layout,flow/frc_slice/final.tcl,$(SLICE_BUILD)/logs/9_final.log)

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_SPEF): $(SLICE_BUILD)/final.odb ;

# GDS
# Cells take their layouts from the platform. The memories have none there, so they stay empty
# cells and sign-off treats them as black boxes.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(VIEW_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(VIEW_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(sort $(wildcard $(VIEW_DIR)/lef/fakeram*.lef))

# $(call stream_gds,DEF,TOP,LOG[,BLOCK_LEFS,BLOCK_GDS]) writes $@
define stream_gds
	mkdir -p $(dir $(3))
	$(GDS_PYTHON) scripts/stream_gds.py --def $(1) --top $(2) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS) $(4)) $(addprefix --gds ,$(CELL_GDS) $(5)) --allow-empty 'fakeram.*' \
	  --out $@ > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	grep -h '^stream_gds' $(3)
endef

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def scripts/stream_gds.py
	$(call stream_gds,$<,frc_slice,$(SLICE_BUILD)/logs/9_gds.log)

# VIEWS
# Abstract and one Liberty view per corner, each corner in a session of its own. The views in
# views/ are timed with the sign-off constraints: the hand-off set, the top's views and the checks
# read them. Those in views_built/ are timed with the constraints of the layouts, for the top's
# layout flows (see Constraints of the layouts in the Makefile).
$(SLICE_BUILD)/views/frc_slice_%.lib: $(SLICE_BUILD)/final.odb flow/frc_slice/views.tcl $(SLICE_COMMON) \
  constraints/frc_slice.sdc
	$(call layout,flow/frc_slice/views.tcl,$(SLICE_BUILD)/logs/10_views_$*.log,\
	  FLOW_SDC_DIR=constraints VIEW_OUT=$(SLICE_BUILD)/views VIEW_CORNER=$*)

$(SLICE_BUILD)/views/frc_slice.lef: $(SLICE_BUILD)/views/frc_slice_SS.lib ;

$(SLICE_BUILD)/views_built/frc_slice_%.lib: $(SLICE_BUILD)/final.odb flow/frc_slice/views.tcl $(SLICE_COMMON)
	$(call layout,flow/frc_slice/views.tcl,$(SLICE_BUILD)/logs/10_views_built_$*.log,\
	  VIEW_OUT=$(SLICE_BUILD)/views_built VIEW_CORNER=$*)

$(SLICE_BUILD)/views_built/frc_slice.lef: $(SLICE_BUILD)/views_built/frc_slice_SS.lib ;

# FLOORPLAN AND SCAN CHECK
check-floorplan-frc_slice: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/5_place.odb scripts/check_floorplan.tcl
	$(call layout,scripts/check_floorplan.tcl,$(SLICE_BUILD)/logs/check_floorplan.log,\
	  CHECK_STAGE=floorplan CHECK_DB=$(SLICE_BUILD)/2_floorplan.odb)
	grep -h '^ok\|^FAIL\|^check_floorplan' $(SLICE_BUILD)/logs/check_floorplan.log
	$(call layout,scripts/check_floorplan.tcl,$(SLICE_BUILD)/logs/check_placed.log,\
	  CHECK_STAGE=placed CHECK_DB=$(SLICE_BUILD)/5_place.odb)
	grep -h '^ok\|^FAIL\|^check_floorplan' $(SLICE_BUILD)/logs/check_placed.log

# EQUIVALENCE
# The last netlist of the slice's flow against the RTL.
equivalence-frc_slice: $(SLICE_BUILD)/5_place.v
	$(call equivalence,frc_slice,$(SLICE_BUILD)/5_place.v,$(SLICE_BUILD)/synth/stages,\
	  $(SLICE_BUILD)/equivalence,$(RTL_SOURCES))

$(SLICE_BUILD)/5_place.v: $(SLICE_BUILD)/5_place.odb

.PHONY: equivalence-frc_slice view synth-frc_slice synth-peel_frc floorplan-frc_slice pdn-frc_slice scan-frc_slice \
        place-frc_slice cts-frc_slice route-frc_slice eco-frc_slice final-frc_slice views-frc_slice \
        check-floorplan-frc_slice
