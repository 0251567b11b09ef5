SHELL := /bin/bash
.DEFAULT_GOAL := help

# DELIVERED TOP
# Release 1.1's ECO layout is the top that make signoff checks and hands off, while TOP_LAYOUT stays
# release 1.0's layout, the ECO's start. Rules name these folders as prerequisites, so they are set
# before every include. TOP_FINAL=build/peel_frc_pd points the own checks at release 1.0's top, and
# TOP_NAME, the name of its sign-off configuration, follows.
ECO_BUILD ?= build/peel_frc_eco
TOP_FINAL ?= $(ECO_BUILD)
TOP_NAME = $(if $(filter $(TOP_LAYOUT),$(TOP_FINAL)),peel_frc,peel_frc_eco)
TOP_SIGNOFF_DIR = build/signoff/$(TOP_NAME)

# CONSTRAINTS OF THE LAYOUTS
# The layout flows (synthesis, every layout stage, the slice's views for the top's flows and the
# top's port hold picks) read the constraints that the layouts of record were built with, in
# constraints/built; sign-off, the hand-off set with its views, and the checks read constraints/.
# Every layout stage reads FLOW_SDC_DIR; a rule that times for judging sets it to constraints.
export FLOW_SDC_DIR := constraints/built

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
-include flow/top_route.mk
include flow/eco.mk
-include flow/eco_layout.mk
-include flow/eco_tests.mk
-include flow/checks.mk
-include flow/timing.mk
include flow/handoff.mk
include flow/picture.mk
-include flow/crosstalk_extract.mk
-include flow/crosstalk_margins.mk
-include flow/crosstalk_glitch.mk
-include flow/crosstalk.mk
-include tb/tb.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CORES := $(shell nproc)
SLICE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= $(shell echo $$(( $(CORES) > 8 ? $(CORES) - $(SLICE_SIGNOFF_JOBS) : 4 )))
# The record check compares with runs/signoff.csv unless RECORD=1, which rewrites the file.
SIGNOFF_FLAGS ?= $(if $(filter 1,$(RECORD)),--record)
CI_OUT ?= build/ci

.PHONY: help test ci lock function-frc_slice function-peel_frc function-peel_frc_eco early-frc_slice \
        early-peel_frc early-peel_frc_eco signoff signoff-frc_slice signoff-peel_frc signoff-peel_frc_eco \
        check-stage-frc_slice unit

help:
	@echo "make test       the continuous-integration run (same as make ci)"
	@echo "make model      the protocol and pipeline models (outside CI)"
	@echo "make signoff    every level from RTL to GDS, release 1.1's ECO included, then the sign-off command"
	@echo "                and the own checks (make -j2; RECORD=1 rewrites runs/signoff.csv)"
	@echo "make unit       the unit and smoke testbenches alone"
	@echo "make handoff    the hand-off set of both levels, after make signoff"
	@echo "make slice-feeds  the slice's IR check fed at the top's via stacks"
	@echo "make picture    the floorplan picture of the top's final layout"
	@echo "make crosstalk  crosstalk delay and glitch of both levels and flat, with the self-tests, after make signoff"

test: ci

# CONTINUOUS INTEGRATION
# The two tops' function checks take longest, so they are listed first and start first under make -j.
ci: lock function-peel_frc function-peel_frc_eco function-frc_slice unit reset-x-front-end reset-x-selftest \
    eco-unit eco-mutant-selftest place-frc_slice check-stage-frc_slice check-floorplan-frc_slice \
    equivalence-frc_slice early-frc_slice early-peel_frc early-peel_frc_eco

lock:
	$(SIGNOFF) lock

function-frc_slice: $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_frc_slice

function-peel_frc: $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_peel_frc

function-peel_frc_eco: $(VIEW_DIR)/removed.txt $(ECO_SRC)/applied.txt
	$(SIGNOFF) run signoff/peel_frc_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function_peel_frc_eco

# The placement stage writes its DEF beside the database.
$(SLICE_BUILD)/5_place.def: $(SLICE_BUILD)/5_place.odb ;

early-frc_slice: $(SLICE_BUILD)/5_place.def
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_frc_slice

early-peel_frc: $(TOP_NETLIST) $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_peel_frc

early-peel_frc_eco: $(ECO_NETLIST) $(VIEW_DIR)/removed.txt
	$(SIGNOFF) run signoff/peel_frc_eco.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_peel_frc_eco

# PLACED-STAGE GATE
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# placement, and a supply pin or net that is not connected.
check-stage-frc_slice: $(SLICE_BUILD)/5_place.odb flow/common/check_stage.tcl constraints/frc_slice.sdc
	$(call layout,flow/common/check_stage.tcl,$(SLICE_BUILD)/logs/check_stage.log,\
	  CHECK_DESIGN=frc_slice CHECK_DB=$(SLICE_BUILD)/5_place.odb FLOW_SDC_DIR=constraints)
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
# Builds the slice and release 1.1's top to GDS and their hand-off views, runs the sign-off command
# on each, then the own checks that the command does not make. A miss listed in tb/pending leaves
# the command's verdict OPEN with exit 0, so the own checks still run; any other failure stops make.
# The top's sign-off reads only the slice's views and GDS, so under make -j the slice's sign-off
# runs beside the top's layout and sign-off. Each run takes a share of the machine's cores.
signoff: signoff-frc_slice signoff-peel_frc_eco own-checks
	$(MAKE) --no-print-directory slice-feeds
	$(MAKE) --no-print-directory handoff

signoff-frc_slice: final-frc_slice handoff-frc_slice
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-peel_frc_eco: final-frc_slice handoff-frc_slice $(ECO_BUILD)/final.gds handoff-peel_frc check-bump-plan \
  check-frozen-table
	$(SIGNOFF) run signoff/peel_frc_eco.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_DIR)

# Release 1.0's top, kept for that release's record and outside make signoff. Its own checks and
# hand-off set run with TOP_FINAL=$(TOP_LAYOUT) on the command line.
signoff-peel_frc: final-frc_slice handoff-frc_slice final-peel_frc views-peel_frc
	$(SIGNOFF) run signoff/peel_frc.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/peel_frc

own-checks: signoff-frc_slice signoff-peel_frc_eco
	$(MAKE) --no-print-directory checks checks-selftest flat-timing clock-report-frc_slice clock-report-peel_frc \
	  timing-selftest reset-x reset-x-selftest
	$(MAKE) --no-print-directory crosstalk

# The committed bump plan must be the one that the top's final power grid gives.
check-bump-plan: $(TOP_FINAL)/final.def scripts/bump_plan.py
	mkdir -p build/checks
	python3 scripts/bump_plan.py $< build/checks/peel_frc.bumps.toml
	diff signoff/peel_frc.bumps.toml build/checks/peel_frc.bumps.toml

# FROZEN TABLE
# The committed table must be the one that the ECO stage's list of the start cells that it took out
# or changed gives. make frozen-table writes it anew after an ECO run.
FROZEN_TABLE ?= signoff/peel_frc_eco.frozen.toml
frozen_table = python3 scripts/frozen_table.py $(ECO_BUILD)/frozen_except.txt $(TOP_LAYOUT)/final.def \
  $(ECO_BUILD)/final.def

frozen-table: $(ECO_BUILD)/frozen_except.txt $(ECO_BUILD)/final.def scripts/frozen_table.py
	$(frozen_table) $(FROZEN_TABLE)

check-frozen-table: $(ECO_BUILD)/frozen_except.txt $(ECO_BUILD)/final.def scripts/frozen_table.py
	mkdir -p build/checks
	$(frozen_table) build/checks/peel_frc_eco.frozen.toml
	diff $(FROZEN_TABLE) build/checks/peel_frc_eco.frozen.toml

.PHONY: own-checks check-bump-plan frozen-table check-frozen-table

# The slice fed only where the top's M8 straps cross its M5 pins, with the top's final grid: the
# sign-off command's IR check alone, on a configuration generated from the two layouts.
slice-feeds: $(TOP_FINAL)/final.def $(SLICE_BUILD)/views/frc_slice.lef scripts/slice_feed_points.py
	mkdir -p build/checks
	python3 scripts/slice_feed_points.py $(TOP_FINAL)/final.def $(SLICE_BUILD)/views/frc_slice.lef \
	  build/checks/frc_slice_feeds.toml
	$(SIGNOFF) run build/checks/frc_slice_feeds.toml -j $(SIGNOFF_JOBS) --only ir --out build/signoff/frc_slice_feeds

.PHONY: slice-feeds
