SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
-include flow/top_route.mk
-include flow/checks.mk
-include flow/timing.mk
include flow/handoff.mk
include flow/picture.mk
-include tb/tb.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CORES := $(shell nproc)
SLICE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= $(shell echo $$(( $(CORES) > 8 ? $(CORES) - $(SLICE_SIGNOFF_JOBS) : 4 )))
SIGNOFF_FLAGS ?= --record
CI_OUT ?= build/ci

.PHONY: help test ci lock function-frc_slice function-peel_frc early-frc_slice early-peel_frc \
        signoff signoff-frc_slice signoff-peel_frc check-stage-frc_slice unit

help:
	@echo "make test       the continuous-integration run (same as make ci)"
	@echo "make model      the protocol and pipeline models (outside CI)"
	@echo "make signoff    every level from RTL to GDS, then the sign-off command and the own checks (make -j2)"
	@echo "make unit       the unit and smoke testbenches alone"
	@echo "make handoff    the hand-off set of both levels, after make signoff"
	@echo "make slice-feeds  the slice's IR check fed at the top's via stacks"
	@echo "make picture    the floorplan picture of the top's final layout"

test: ci

# CONTINUOUS INTEGRATION
ci: lock unit reset-x reset-x-selftest function-frc_slice function-peel_frc place-frc_slice check-stage-frc_slice \
    check-floorplan-frc_slice equivalence-frc_slice early-frc_slice early-peel_frc

lock:
	$(SIGNOFF) lock

function-frc_slice: $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_frc_slice

function-peel_frc: $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_peel_frc

# The placement stage writes its DEF beside the database.
$(SLICE_BUILD)/5_place.def: $(SLICE_BUILD)/5_place.odb ;

early-frc_slice: $(SLICE_BUILD)/5_place.def
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_frc_slice

early-peel_frc: $(TOP_NETLIST) $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_peel_frc

# PLACED-STAGE GATE
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# placement, and a supply pin or net that is not connected.
check-stage-frc_slice: $(SLICE_BUILD)/5_place.odb flow/common/check_stage.tcl
	$(call layout,flow/common/check_stage.tcl,$(SLICE_BUILD)/logs/check_stage.log,\
	  CHECK_DESIGN=frc_slice CHECK_DB=$(SLICE_BUILD)/5_place.odb)
	@if grep -h 'not found' $(SLICE_BUILD)/logs/check_stage.log; then \
	  echo "check_stage: a constraint matches nothing"; exit 1; fi
	grep -h '^FAIL\|^check_stage' $(SLICE_BUILD)/logs/check_stage.log

# UNIT TESTBENCHES
# The slice's smoke testbench reads the library's clock-gate cell model from the installed platform.
ENGINE_UNIT_FILES := rtl/frc_pkg.sv rtl/frc_sample_match.sv rtl/frc_frag_match.sv rtl/frc_allocate.sv \
                     rtl/frc_spill_table.sv rtl/frc_tag_table.sv tb/unit/frc_engine_unit_tb.sv
SLICE_SMOKE_FILES := rtl/frc_pkg.sv rtl/frc_clock_gate.sv rtl/frc_sram_256x128.sv rtl/frc_sram_256x32.sv \
                     rtl/frc_sram_64x256.sv models/fakeram_256x128.v models/fakeram7_256x32.v models/fakeram7_64x256.v \
                     rtl/frc_sample_match.sv rtl/frc_frag_match.sv rtl/frc_allocate.sv rtl/frc_spill_table.sv \
                     rtl/frc_tag_table.sv rtl/frc_slice_engine.sv rtl/frc_tile_xfer.sv rtl/frc_slice.sv \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     tb/unit/frc_slice_smoke_tb.sv

unit:
	$(call simulate,frc_engine_unit_tb,$(ENGINE_UNIT_FILES),build/unit/engine.log)
	$(call simulate,frc_slice_smoke_tb,$(SLICE_SMOKE_FILES),build/unit/slice_smoke.log)

# SIGN-OFF
# Builds each level to GDS and its hand-off views, runs the sign-off command on it, then the own
# checks that the command does not make. A miss listed in signoff/pending leaves the command's
# verdict OPEN with exit 0, so the own checks still run; any other failure stops make.
# The top's sign-off reads only the slice's views and GDS, so under make -j the slice's sign-off
# runs beside the top's layout and sign-off. Each run takes a share of the machine's cores.
signoff: signoff-frc_slice signoff-peel_frc own-checks
	$(MAKE) --no-print-directory slice-feeds
	$(MAKE) --no-print-directory handoff

signoff-frc_slice: final-frc_slice handoff-frc_slice
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-peel_frc: final-frc_slice handoff-frc_slice final-peel_frc handoff-peel_frc check-bump-plan
	$(SIGNOFF) run signoff/peel_frc.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks: signoff-frc_slice signoff-peel_frc
	$(MAKE) --no-print-directory checks checks-selftest flat-timing clock-report-frc_slice clock-report-peel_frc \
	  timing-selftest reset-x reset-x-selftest

# The committed bump plan must be the one that the top's final power grid gives.
check-bump-plan: $(TOP_LAYOUT)/final.def scripts/bump_plan.py
	mkdir -p build/checks
	python3 scripts/bump_plan.py $< build/checks/peel_frc.bumps.toml
	diff signoff/peel_frc.bumps.toml build/checks/peel_frc.bumps.toml

.PHONY: own-checks check-bump-plan

# The slice fed only where the top's M8 straps cross its M5 pins, with the top's final grid: the
# sign-off command's IR check alone, on a configuration generated from the two layouts.
slice-feeds: $(TOP_LAYOUT)/final.def $(SLICE_BUILD)/views/frc_slice.lef scripts/slice_feed_points.py
	mkdir -p build/checks
	python3 scripts/slice_feed_points.py $(TOP_LAYOUT)/final.def $(SLICE_BUILD)/views/frc_slice.lef \
	  build/checks/frc_slice_feeds.toml
	$(SIGNOFF) run build/checks/frc_slice_feeds.toml -j $(SIGNOFF_JOBS) --only ir --out build/signoff/frc_slice_feeds

.PHONY: slice-feeds
