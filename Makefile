SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
-include murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_OUT ?= build/ci

.PHONY: help test ci lock function-frc_slice function-peel_frc early-frc_slice early-peel_frc \
        signoff signoff-frc_slice signoff-peel_frc

help:
	@echo "make test       the continuous-integration run (same as make ci)"
	@echo "make model      the protocol and pipeline models (outside CI)"
	@echo "make signoff    every level from RTL to GDS, then the sign-off command and the own checks"

test: ci

# CONTINUOUS INTEGRATION
ci: lock function-frc_slice function-peel_frc place-frc_slice check-floorplan-frc_slice \
    eqcheck-frc_slice early-frc_slice early-peel_frc

lock:
	$(SIGNOFF) lock

function-frc_slice:
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	  --out $(CI_OUT)/function_frc_slice

function-peel_frc:
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	  --out $(CI_OUT)/function_peel_frc

early-frc_slice: $(SLICE_BUILD)/5_place.def
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_frc_slice

early-peel_frc: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS) --early $< --out $(CI_OUT)/early_peel_frc

# SIGN-OFF
signoff: signoff-frc_slice signoff-peel_frc

signoff-frc_slice:
	$(SIGNOFF) run signoff/frc_slice.toml -j $(SIGNOFF_JOBS)

signoff-peel_frc: signoff-frc_slice
	$(SIGNOFF) run signoff/peel_frc.toml -j $(SIGNOFF_JOBS)
