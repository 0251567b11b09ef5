# FLAT TIMING AND CLOCK ARRIVALS ACROSS THE HIERARCHY
# Each run reads the final products as they stand and never rebuilds them, so a missing input fails
# the run. A percent sign in a parasitics path stands for the corner.
TIMING_BUILD ?= build/timing
TIMING_TOP_NETLIST ?= $(TOP_FINAL)/final.v
TIMING_TOP_SPEF ?= $(TOP_FINAL)/spef/peel_frc_%.spef
TIMING_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
TIMING_SLICE_SPEF ?= $(SLICE_BUILD)/spef/frc_slice_%.spef

# Clock bounds in ps; an empty bound only reports. The specification bounds only the launch: the
# slice's least input delays assume that no top register launching into a slice is clocked more
# than 15 ps before the slice's mean register arrival.
TIMING_SKEW_BOUND ?=
TIMING_PORT_BOUND ?=
TIMING_BALANCE_BOUND ?=
TIMING_LAUNCH_BOUND ?= 15

# $(call timing_inputs,CORNER)
timing_inputs = TIMING_DEV=0 TIMING_VIEW=$(VIEW_DIR) TIMING_CORNER=$(1) \
  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(subst %,$(1),$(TIMING_TOP_SPEF)) \
  TIMING_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) TIMING_SLICE_SPEF=$(subst %,$(1),$(TIMING_SLICE_SPEF))
timing_bounds = TIMING_SKEW_BOUND=$(TIMING_SKEW_BOUND) TIMING_PORT_BOUND=$(TIMING_PORT_BOUND) \
  TIMING_BALANCE_BOUND=$(TIMING_BALANCE_BOUND) TIMING_LAUNCH_BOUND=$(TIMING_LAUNCH_BOUND)

.PHONY: flat-timing clock-report-frc_slice clock-report-peel_frc timing-selftest timing-run

# FLAT TIMING
# Setup and hold of the whole block with every slice copy flat, both modes at both corners.
# $(call flat_timing,MODE,CORNER)
define flat_timing
	$(call layout,scripts/flat_timing.tcl,$(TIMING_BUILD)/logs/flat_$(1)_$(2).log,\
	  $(call timing_inputs,$(2)) TIMING_MODE=$(1) TIMING_REPORT=$(TIMING_BUILD)/flat_$(1)_$(2).rpt)
	grep -h '^flat_timing' $(TIMING_BUILD)/logs/flat_$(1)_$(2).log
endef

# Each mode and corner is a target of its own (flat-timing-func-SS and so on), so make -k runs all four.
flat-timing: flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF

flat-timing-%: $(VIEW_DIR)/removed.txt
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# CLOCK ARRIVALS
# $(call clock_report,LEVEL,CORNER)
define clock_report
	$(call layout,scripts/clock_report.tcl,$(TIMING_BUILD)/logs/clock_$(1)_$(2).log,\
	  $(call timing_inputs,$(2)) $(timing_bounds) TIMING_LEVEL=$(1) TIMING_MODE=func \
	  TIMING_REPORT=$(TIMING_BUILD)/clock_$(1)_$(2).rpt)
	grep -h '^clock_report' $(TIMING_BUILD)/logs/clock_$(1)_$(2).log
endef

clock-report-frc_slice: $(VIEW_DIR)/removed.txt
	$(call clock_report,frc_slice,SS)
	$(call clock_report,frc_slice,FF)

clock-report-peel_frc: $(VIEW_DIR)/removed.txt
	$(call clock_report,peel_frc,SS)
	$(call clock_report,peel_frc,FF)

# SELF-TEST
# Each script runs on a broken copy of one input and must fail there with the fault's own message.
TIMING_SELFTEST := $(TIMING_BUILD)/selftest

timing-run:
	$(call layout,$(TIMING_RUN_SCRIPT),$(TIMING_RUN_LOG),$(TIMING_RUN_VARIABLES))

# $(call timing_expect_failure,SCRIPT,LOG,PATTERN,TEXT,VARIABLES)
define timing_expect_failure
	if $(MAKE) --no-print-directory timing-run TIMING_RUN_SCRIPT=$(1) TIMING_RUN_LOG=$(2) \
	  'TIMING_RUN_VARIABLES=$(5)' > /dev/null 2>&1; then \
	  echo "timing-selftest: $(notdir $(1)) passed $(4)"; exit 1; fi
	grep -q -e '$(3)' $(2) || { tail -20 $(2); echo "timing-selftest: $(notdir $(1)) failed $(4), but not on the fault"; exit 1; }
	echo "timing-selftest: $(notdir $(1)) fails $(4): $$(grep -m1 -e '$(3)' $(2))"
endef

timing-selftest: $(VIEW_DIR)/removed.txt
	rm -rf $(TIMING_SELFTEST)
	mkdir -p $(TIMING_SELFTEST)
	$(call timing_expect_failure,scripts/flat_timing.tcl,$(TIMING_SELFTEST)/flat_missing.log,\
	  FAIL missing input slice_spef,with no slice parasitics,\
	  $(call timing_inputs,SS) TIMING_SLICE_SPEF=$(TIMING_SELFTEST)/none.spef TIMING_REPORT=$(TIMING_SELFTEST)/flat_missing.rpt)
	$(call timing_expect_failure,scripts/flat_timing.tcl,$(TIMING_SELFTEST)/flat_wrong_design.log,\
	  FAIL .* is a SPEF of peel_frc,with the top's parasitics in place of the slice's,\
	  $(call timing_inputs,SS) TIMING_SLICE_SPEF=$(subst %,SS,$(TIMING_TOP_SPEF)) \
	  TIMING_REPORT=$(TIMING_SELFTEST)/flat_wrong_design.rpt)
	sed -e 's/^\*DESIGN "frc_slice"/*DESIGN "peel_frc"/' $(subst %,SS,$(TIMING_SLICE_SPEF)) > $(TIMING_SELFTEST)/slice_as_top.spef
	$(call timing_expect_failure,scripts/flat_timing.tcl,$(TIMING_SELFTEST)/flat_unannotated.log,\
	  FAIL .*drivers with loads have no parasitics,with the slice's parasitics in place of the top's,\
	  $(call timing_inputs,SS) TIMING_TOP_SPEF=$(TIMING_SELFTEST)/slice_as_top.spef \
	  TIMING_REPORT=$(TIMING_SELFTEST)/flat_unannotated.rpt)
	sed -e '0,/ INVx1_ASAP7_75t_R /s// INVx1_UNKNOWN /' $(TIMING_SLICE_NETLIST) > $(TIMING_SELFTEST)/unknown_cell.v
	grep -q INVx1_UNKNOWN $(TIMING_SELFTEST)/unknown_cell.v
	$(call timing_expect_failure,scripts/flat_timing.tcl,$(TIMING_SELFTEST)/flat_black_box.log,\
	  FAIL the link has black boxes,with a cell that no library holds,\
	  $(call timing_inputs,SS) TIMING_SLICE_NETLIST=$(TIMING_SELFTEST)/unknown_cell.v \
	  TIMING_REPORT=$(TIMING_SELFTEST)/flat_black_box.rpt)
	cp constraints/peel_frc.sdc $(TIMING_SELFTEST)/unmatched.sdc
	echo 'set_load 5 [get_ports no_such_port]' >> $(TIMING_SELFTEST)/unmatched.sdc
	$(call timing_expect_failure,scripts/flat_timing.tcl,$(TIMING_SELFTEST)/flat_unmatched.log,\
	  FAIL a constraint .* matches nothing,with a port name that matches nothing,\
	  $(call timing_inputs,SS) TIMING_SDC=$(TIMING_SELFTEST)/unmatched.sdc TIMING_REPORT=$(TIMING_SELFTEST)/flat_unmatched.rpt)
	sed -e 's/-period 1110 /-period 600 /' constraints/peel_frc.sdc > $(TIMING_SELFTEST)/short_period.sdc
	grep -q -e '-period 600 ' $(TIMING_SELFTEST)/short_period.sdc
	$(call timing_expect_failure,scripts/flat_timing.tcl,$(TIMING_SELFTEST)/flat_short_period.log,\
	  FAIL setup slack -,with core_clk cut to 600 ps,\
	  $(call timing_inputs,SS) TIMING_SDC=$(TIMING_SELFTEST)/short_period.sdc \
	  TIMING_REPORT=$(TIMING_SELFTEST)/flat_short_period.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_missing.log,\
	  FAIL missing input slice_netlist,with no slice netlist,\
	  $(call timing_inputs,SS) TIMING_LEVEL=frc_slice TIMING_SLICE_NETLIST=$(TIMING_SELFTEST)/none.v \
	  TIMING_REPORT=$(TIMING_SELFTEST)/clock_missing.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_wrong_design.log,\
	  FAIL .* is a SPEF of peel_frc,with the top's parasitics in place of the slice's,\
	  $(call timing_inputs,SS) TIMING_LEVEL=frc_slice TIMING_SLICE_SPEF=$(subst %,SS,$(TIMING_TOP_SPEF)) \
	  TIMING_REPORT=$(TIMING_SELFTEST)/clock_wrong_design.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_unannotated.log,\
	  FAIL .*drivers with loads have no parasitics,with the slice's parasitics in place of the top's,\
	  $(call timing_inputs,SS) TIMING_LEVEL=peel_frc TIMING_TOP_SPEF=$(TIMING_SELFTEST)/slice_as_top.spef \
	  TIMING_REPORT=$(TIMING_SELFTEST)/clock_unannotated.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_skew.log,\
	  FAIL core_clk register spread,with a skew bound of 1 ps,\
	  $(call timing_inputs,SS) TIMING_LEVEL=frc_slice TIMING_SKEW_BOUND=1 TIMING_REPORT=$(TIMING_SELFTEST)/clock_skew.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_port.log,\
	  FAIL core_clk port register spread,with a port register bound of 1 ps,\
	  $(call timing_inputs,SS) TIMING_LEVEL=frc_slice TIMING_PORT_BOUND=1 TIMING_REPORT=$(TIMING_SELFTEST)/clock_port.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_balance.log,\
	  FAIL u_slice0 mean against the top,with a balance bound of 0.1 ps,\
	  $(call timing_inputs,SS) TIMING_LEVEL=peel_frc TIMING_BALANCE_BOUND=0.1 TIMING_REPORT=$(TIMING_SELFTEST)/clock_balance.rpt)
	$(call timing_expect_failure,scripts/clock_report.tcl,$(TIMING_SELFTEST)/clock_launch.log,\
	  FAIL u_slice0 mean after its earliest top launcher,with a launch bound of -100 ps,\
	  $(call timing_inputs,SS) TIMING_LEVEL=peel_frc TIMING_LAUNCH_BOUND=-100 TIMING_REPORT=$(TIMING_SELFTEST)/clock_launch.rpt)

# MEMORY CHECKS
# The memories' setup and hold requirements as timed, with their worst slacks, and the slice's hold
# from q_valid and the other quad inputs: one hand-off session for each level, mode and corner on the
# final products as they stand, read anew at every call (scripts/memory_timing.tcl).
# MEMORY_SDC_frc_slice and MEMORY_SDC_peel_frc name other constraints for a comparison, and
# MEMORY_BUILD keeps such a reading apart.
MEMORY_BUILD ?= $(TIMING_BUILD)/memory
MEMORY_SDC_frc_slice ?= constraints/frc_slice.sdc
MEMORY_SDC_peel_frc ?= constraints/peel_frc.sdc
MEMORY_REPORTS := $(foreach level,frc_slice peel_frc,$(foreach mode,func shift,\
  $(foreach corner,SS TT FF,$(MEMORY_BUILD)/$(level)_$(mode)_$(corner).rpt)))

.PHONY: memory-timing
memory-timing: $(MEMORY_REPORTS)
	cat $(MEMORY_BUILD)/*.summary

# $(call memory_timing,LEVEL,MODE,CORNER,NETLIST,SPEF,BLOCK_LEFS,BLOCK_LIBS)
define memory_timing
	mkdir -p $(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(strip $(4)) HANDOFF_SPEF=$(strip $(5)) \
	HANDOFF_BLOCK_LEFS="$(strip $(6))" HANDOFF_BLOCK_LIBS="$(strip $(7))" HANDOFF_VIEW=$(VIEW_DIR) HANDOFF_SDC=$(MEMORY_SDC_$(1)) \
	HANDOFF_REPORT=$@ $(HANDOFF_STA) -no_init -no_splash -threads 1 -exit scripts/memory_timing.tcl \
	  > $(@:.rpt=.log) 2>&1 || { grep -v 'STA-1212' $(@:.rpt=.log) | tail -20; rm -f $@; exit 1; }
	grep -h '^memory_timing: $(1) ' $(@:.rpt=.log) > $(@:.rpt=.summary)
endef

$(MEMORY_BUILD)/frc_slice_%.rpt: scripts/memory_timing.tcl scripts/sta_session.tcl FORCE
	$(call memory_timing,frc_slice,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(SLICE_BUILD)/final.v,\
	  $(SLICE_BUILD)/spef/frc_slice_$(word 2,$(subst _, ,$*)).spef)

$(MEMORY_BUILD)/peel_frc_%.rpt: scripts/memory_timing.tcl scripts/sta_session.tcl FORCE
	$(call memory_timing,peel_frc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(TOP_FINAL)/final.v,\
	  $(TOP_FINAL)/spef/peel_frc_$(word 2,$(subst _, ,$*)).spef,$(TOP_SLICE_VIEW)/frc_slice.lef,\
	  $(TOP_SLICE_VIEW)/frc_slice_$(word 2,$(subst _, ,$*)).lib)
