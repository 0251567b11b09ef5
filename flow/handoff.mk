# HAND-OFF
# Each level's set for chip integration stands in its handoff/ folder: GDS, abstract, Liberty per
# corner, netlist, SPEF per corner, SDC as committed and per mode, the final database, the
# approved-view set-up script, the top's scan chain order, the timing and IR reports, and
# SHA256SUMS. The reports and short excerpts of them are also kept under HANDOFF_REPORTS.
HANDOFF_REPORTS ?= build/handoff_reports
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
SLICE_HANDOFF := $(SLICE_BUILD)/handoff
TOP_HANDOFF := $(TOP_FINAL)/handoff

.PHONY: handoff handoff-frc_slice handoff-peel_frc handoff-timing handoff-ir-frc_slice handoff-ir-peel_frc \
        handoff-excerpts

handoff: handoff-ir-frc_slice handoff-ir-peel_frc handoff-excerpts

# $(call handoff_sums,DIR)
define handoff_sums
	cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef

# TIMING REPORTS
# One session for each level, mode and corner, with only that corner's libraries loaded, on the
# final netlist and that corner's SPEF; the top reads the slices through their abstract and timing
# views. The sessions run in openroad, as the sign-off command's do, because the SDC's helper picks
# the port budgets' reference register by another method in the layout tool (in the slice about
# 60 ps earlier in the tree). The slow corner's session also writes the SDC of its mode.
HANDOFF_STA ?= openroad
HANDOFF_THREADS ?= 1

handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

# $(call handoff_timing,LEVEL,NETLIST,SPEF,BLOCK_LEFS,BLOCK_LIBS)
define handoff_timing
	mkdir -p $(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_NETLIST=$(2) \
	HANDOFF_SPEF=$(3) HANDOFF_BLOCK_LEFS="$(4)" HANDOFF_BLOCK_LIBS="$(5)" HANDOFF_VIEW=$(VIEW_DIR) \
	HANDOFF_REPORT=$@ HANDOFF_WRITE_SDC=$(if $(filter SS,$(handoff_corner)),$(@D)/$(1)_$(handoff_mode).sdc) \
	  $(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_timing.tcl \
	  > $(@:.rpt=.log) 2>&1 || { grep -v 'STA-1212' $(@:.rpt=.log) | tail -20; rm -f $@; exit 1; }
	grep -h '^handoff_timing: $(1) ' $(@:.rpt=.log)
endef

SLICE_TIMING_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_REPORTS)/frc_slice/timing_$(mode)_$(corner).rpt))
# Each release of the top keeps its reports in a folder of its own, named as its configuration.
TOP_REPORTS := $(HANDOFF_REPORTS)/$(TOP_NAME)
TOP_TIMING_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(TOP_REPORTS)/timing_$(mode)_$(corner).rpt))
SLICE_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/frc_slice/frc_slice_$(mode).sdc)
TOP_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(TOP_REPORTS)/peel_frc_$(mode).sdc)
TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/spef/peel_frc_$(corner).spef)
TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/views/peel_frc_$(corner).lib) $(TOP_FINAL)/views/peel_frc.lef

handoff-timing: $(SLICE_TIMING_REPORTS) $(TOP_TIMING_REPORTS)

$(HANDOFF_REPORTS)/frc_slice/timing_%.rpt: $(SLICE_BUILD)/final.v $(SLICE_SPEF) constraints/frc_slice.sdc \
  scripts/handoff_timing.tcl $(VIEW_DIR)/removed.txt
	$(call handoff_timing,frc_slice,$(SLICE_BUILD)/final.v,$(SLICE_BUILD)/spef/frc_slice_$(handoff_corner).spef)

$(TOP_REPORTS)/timing_%.rpt: $(TOP_FINAL)/final.v $(TOP_SPEF) constraints/peel_frc.sdc \
  scripts/handoff_timing.tcl $(VIEW_DIR)/removed.txt $(TOP_SLICE_VIEW)/frc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SLICE_VIEW)/frc_slice_$(corner).lib)
	$(call handoff_timing,peel_frc,$(TOP_FINAL)/final.v,$(TOP_FINAL)/spef/peel_frc_$(handoff_corner).spef,\
	  $(TOP_SLICE_VIEW)/frc_slice.lef,$(TOP_SLICE_VIEW)/frc_slice_$(handoff_corner).lib)

$(HANDOFF_REPORTS)/frc_slice/frc_slice_%.sdc: $(HANDOFF_REPORTS)/frc_slice/timing_%_SS.rpt ;
$(TOP_REPORTS)/peel_frc_%.sdc: $(TOP_REPORTS)/timing_%_SS.rpt ;

# VIEWS, DATABASE AND TIMING
handoff-frc_slice: views-frc_slice $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.v \
  $(SLICE_SPEF) $(SLICE_TIMING_REPORTS) $(SLICE_MODE_SDC)
	rm -rf $(SLICE_HANDOFF)
	mkdir -p $(SLICE_HANDOFF)/reports
	cp $(SLICE_BUILD)/views/frc_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/views/frc_slice_$(corner).lib) \
	  $(SLICE_BUILD)/final.v $(SLICE_SPEF) $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.odb constraints/frc_slice.sdc \
	  $(SLICE_MODE_SDC) scripts/setup_view.tcl $(SLICE_HANDOFF)/
	cp $(SLICE_TIMING_REPORTS) $(SLICE_HANDOFF)/reports/
	$(call handoff_sums,$(SLICE_HANDOFF))

handoff-peel_frc: $(TOP_VIEWS) $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.v $(TOP_SPEF) \
  $(TOP_TIMING_REPORTS) $(TOP_MODE_SDC) $(TOP_FINAL)/reports/scan_chains.rpt
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)/reports
	cp $(TOP_VIEWS) $(TOP_FINAL)/final.v $(TOP_SPEF) $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.odb constraints/peel_frc.sdc \
	  $(TOP_MODE_SDC) $(TOP_FINAL)/reports/scan_chains.rpt scripts/setup_view.tcl $(TOP_HANDOFF)/
	cp $(TOP_TIMING_REPORTS) $(TOP_HANDOFF)/reports/
	$(call handoff_sums,$(TOP_HANDOFF))

# IR DROP
# Taken from analyses that have run on the present layout, never run here. The top's figure is the
# own check (make check-ir-peel_frc), which stands in for the sign-off IR rows listed in tb/pending;
# the sign-off command's figures stand beside it. The slice's is its own sign-off run, fed over its
# pins, with the run of make slice-feeds, fed only where the top's straps cross them, where that
# has run on this layout. A missing or older analysis fails the report; a failing figure does not.
HANDOFF_SLICE_SIGNOFF ?= build/signoff/frc_slice
HANDOFF_SLICE_FEEDS ?= build/signoff/frc_slice_feeds
HANDOFF_TOP_SIGNOFF ?= $(TOP_SIGNOFF_DIR)

handoff-ir-frc_slice: handoff-frc_slice
	mkdir -p $(HANDOFF_REPORTS)/frc_slice
	python3 scripts/handoff_ir.py frc_slice $(SLICE_BUILD)/final.def $(HANDOFF_REPORTS)/frc_slice/ir.rpt \
	  "sign-off=signoff:$(HANDOFF_SLICE_SIGNOFF)" "top feeds=optional-signoff:$(HANDOFF_SLICE_FEEDS)"
	cp $(HANDOFF_REPORTS)/frc_slice/ir.rpt $(SLICE_HANDOFF)/reports/
	$(call handoff_sums,$(SLICE_HANDOFF))

handoff-ir-peel_frc: handoff-peel_frc
	mkdir -p $(TOP_REPORTS)
	python3 scripts/handoff_ir.py peel_frc $(TOP_FINAL)/final.def $(TOP_REPORTS)/ir.rpt \
	  "own check=check:$(CHECK_BUILD)/ir_peel_frc:$(CHECK_TOP_IR_LIMIT)" "sign-off=signoff:$(HANDOFF_TOP_SIGNOFF)"
	cp $(TOP_REPORTS)/ir.rpt $(TOP_HANDOFF)/reports/
	$(call handoff_sums,$(TOP_HANDOFF))

# EXCERPTS
# Short enough for a run record: the summary rows of every session, the functional mode's worst
# setup path at SS and worst hold path at FF, and the IR tables.
HANDOFF_EXCERPTS := $(HANDOFF_REPORTS)/excerpts

# $(call handoff_excerpt,LEVEL,REPORTS)
define handoff_excerpt
	sed -n '/^WORST SETUP PATH/,/^WORST HOLD PATH/p' $(2)/timing_func_SS.rpt | sed '$$d' | grep -v '^\[WARNING' \
	  > $(HANDOFF_EXCERPTS)/setup_$(1)_func_SS.txt
	sed -n '/^WORST HOLD PATH/,/^CLOCKS/p' $(2)/timing_func_FF.rpt | sed '$$d' | grep -v '^\[WARNING' \
	  > $(HANDOFF_EXCERPTS)/hold_$(1)_func_FF.txt
	awk '/^$$/ {blank++} blank <= 2' $(2)/ir.rpt > $(HANDOFF_EXCERPTS)/ir_$(1).txt
endef

handoff-excerpts: handoff-ir-frc_slice handoff-ir-peel_frc
	rm -rf $(HANDOFF_EXCERPTS)
	mkdir -p $(HANDOFF_EXCERPTS)
	{ sed -n '/^SUMMARY/{n;p;q}' $(firstword $(SLICE_TIMING_REPORTS)); \
	  for report in $(SLICE_TIMING_REPORTS) $(TOP_TIMING_REPORTS); do sed -n '/^SUMMARY/{n;n;p;q}' $$report; done; } \
	  > $(HANDOFF_EXCERPTS)/timing_summary.txt
	$(call handoff_excerpt,frc_slice,$(HANDOFF_REPORTS)/frc_slice)
	$(call handoff_excerpt,peel_frc,$(TOP_REPORTS))
	cat $(HANDOFF_EXCERPTS)/timing_summary.txt
