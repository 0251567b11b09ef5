# CROSSTALK
# Delay and glitch under switching neighbours, on the final layouts of the slice alone, the top alone
# and the whole block flat. The method is the specification's (Sizes and margins, Crosstalk). Each run
# reads the final products as they stand and never rebuilds them.
XTALK_BUILD ?= build/crosstalk
XTALK_LEVELS := frc_slice peel_frc flat
XTALK_MODES := func shift
XTALK_CORNERS := SS FF
XTALK_SPEF = $(XTALK_BUILD)/$(1)/coupling.spef
# Misses that the release states; any other failure stops make, and so does a listed miss that passes.
XTALK_MISSES ?= signoff/crosstalk_misses.txt

# $(call xtalk_inputs,LEVEL,MODE,CORNER,READING,SPEF,REPORT)
xtalk_inputs = XTALK_LEVEL=$(1) XTALK_MODE=$(2) XTALK_CORNER=$(3) XTALK_READING=$(4) XTALK_SPEF=$(5) \
  XTALK_REPORT=$(6) XTALK_VIEW=$(VIEW_DIR) XTALK_TOP_NETLIST=$(TOP_FINAL)/final.v \
  XTALK_SLICE_NETLIST=$(XTALK_SLICE_NETLIST) XTALK_SLICE_VIEWS=$(SLICE_BUILD)/views
XTALK_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v

# ALL OF IT
# Extraction and margins first; the delay and glitch runs of each level and corner are independent,
# and each stops make only on a failure that the list of misses does not hold.
crosstalk:
	$(MAKE) --no-print-directory coupling-spef noise-margins
	$(MAKE) --no-print-directory -k crosstalk-timing crosstalk-glitch
	$(MAKE) --no-print-directory crosstalk-selftest coupling-extract-selftest noise-margins-selftest glitch-selftest

# TIMING
# The envelope first, which also writes each driver's switching window; the windows reading then
# grounds the couplings whose nets cannot switch together and times again. Both are reported; the
# windows reading is judged.
.PHONY: crosstalk crosstalk-timing crosstalk-selftest
crosstalk-timing: $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
  crosstalk-timing-$(level)-$(mode)-$(corner))))

# $(call xtalk_timing,LEVEL,MODE,CORNER)
define xtalk_timing
	mkdir -p $(XTALK_BUILD)/$(1)/logs
	$(call layout_status,scripts/crosstalk_timing.tcl,$(XTALK_BUILD)/$(1)/logs/envelope_$(2)_$(3).log,\
	  $(call xtalk_inputs,$(1),$(2),$(3),envelope,$(call XTALK_SPEF,$(1)),$(XTALK_BUILD)/$(1)/envelope_$(2)_$(3).rpt) \
	  XTALK_WINDOWS_OUT=$(XTALK_BUILD)/$(1)/windows_$(2)_$(3).txt)
	python3 scripts/coupling_windows.py $(call XTALK_SPEF,$(1)) $(XTALK_BUILD)/$(1)/windows_$(2)_$(3).txt \
	  $(XTALK_BUILD)/$(1)/windowed_$(2)_$(3).spef --summary $(XTALK_BUILD)/$(1)/windowed_$(2)_$(3).txt
	$(call layout_status,scripts/crosstalk_timing.tcl,$(XTALK_BUILD)/$(1)/logs/windows_$(2)_$(3).log,\
	  $(call xtalk_inputs,$(1),$(2),$(3),windows,$(XTALK_BUILD)/$(1)/windowed_$(2)_$(3).spef,$(XTALK_BUILD)/$(1)/windows_$(2)_$(3).rpt))
	rm -f $(XTALK_BUILD)/$(1)/windowed_$(2)_$(3).spef
	python3 scripts/crosstalk_verdict.py $(XTALK_MISSES) crosstalk_timing "$(1) $(2) $(3) windows" \
	  $(XTALK_BUILD)/$(1)/logs/envelope_$(2)_$(3).log $(XTALK_BUILD)/$(1)/logs/windows_$(2)_$(3).log
endef

crosstalk-timing-%: $(VIEW_DIR)/removed.txt
	$(call xtalk_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

# GLITCH
# $(call xtalk_glitch,LEVEL,CORNER)
define xtalk_glitch
	mkdir -p $(XTALK_BUILD)/$(1)/logs
	$(call glitch_check,$(1),$(2),$(GLITCH_SPEF_$(1)),$(XTALK_BUILD)/$(1)/glitch_$(2).rpt,\
	  $(if $(filter peel_frc,$(1)),--lib $(GLITCH_SLICE_VIEW)/frc_slice_$(2).lib)) \
	  > $(XTALK_BUILD)/$(1)/logs/glitch_$(2).log 2>&1; echo "exit status $$?" >> $(XTALK_BUILD)/$(1)/logs/glitch_$(2).log
	python3 scripts/crosstalk_verdict.py $(XTALK_MISSES) glitch_check "$(1) all $(2) ramp" \
	  $(XTALK_BUILD)/$(1)/logs/glitch_$(2).log
endef

.PHONY: crosstalk-glitch
crosstalk-glitch: $(foreach level,$(XTALK_LEVELS),$(foreach corner,$(XTALK_CORNERS),crosstalk-glitch-$(level)-$(corner)))

crosstalk-glitch-%: $(VIEW_DIR)/removed.txt
	$(call xtalk_glitch,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# SELF-TEST
# Each check runs on a broken copy of one input and must fail there with the fault's own message.
XTALK_SELFTEST := $(XTALK_BUILD)/timing_selftest
XTALK_SELFTEST_SPEF = $(call XTALK_SPEF,frc_slice)

# $(call xtalk_expect_failure,LOG,PATTERN,TEXT,COMMAND)
define xtalk_expect_failure
	if $(4) > $(1) 2>&1; then echo "crosstalk-selftest: passed $(3)"; exit 1; fi
	grep -q -e '$(2)' $(1) || { tail -20 $(1); echo "crosstalk-selftest: failed $(3), but not on the fault"; exit 1; }
	echo "crosstalk-selftest: fails $(3): $$(grep -m1 -e '$(2)' $(1))"
endef

# $(call xtalk_timing_run,READING,SPEF,REPORT[,VARIABLES])
xtalk_timing_run = LAYOUT_HOOKS=tools/hooks $(call xtalk_inputs,frc_slice,func,SS,$(1),$(2),$(3)) $(4) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/crosstalk_timing.tcl

crosstalk-selftest: $(VIEW_DIR)/removed.txt
	rm -rf $(XTALK_SELFTEST)
	mkdir -p $(XTALK_SELFTEST)
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/missing.log,FAIL missing input spef,with no parasitics,\
	  $(call xtalk_timing_run,envelope,$(XTALK_SELFTEST)/none.spef,$(XTALK_SELFTEST)/missing.rpt))
	sed -e 's/^\*DESIGN "frc_slice"/*DESIGN "peel_frc"/' $(XTALK_SELFTEST_SPEF) > $(XTALK_SELFTEST)/wrong_design.spef
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/wrong_design.log,FAIL .* is a SPEF of peel_frc,with the top named in the parasitics,\
	  $(call xtalk_timing_run,envelope,$(XTALK_SELFTEST)/wrong_design.spef,$(XTALK_SELFTEST)/wrong_design.rpt))
	python3 scripts/spef_raise.py $(XTALK_SELFTEST_SPEF) $(XTALK_SELFTEST)/grounded.spef --ground
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/grounded.log,FAIL the coupling factors took no effect,with every coupling grounded,\
	  $(call xtalk_timing_run,envelope,$(XTALK_SELFTEST)/grounded.spef,$(XTALK_SELFTEST)/grounded.rpt))
	rm -f $(XTALK_SELFTEST)/grounded.spef $(XTALK_SELFTEST)/wrong_design.spef
	$(call xtalk_timing_run,plain,$(XTALK_SELFTEST_SPEF),$(XTALK_SELFTEST)/plain.rpt,XTALK_LATE=1 XTALK_EARLY=1) \
	  > $(XTALK_SELFTEST)/plain.log 2>&1 || { tail -20 $(XTALK_SELFTEST)/plain.log; exit 1; }
	echo "crosstalk-selftest: the plain reading passes: $$(grep -m1 'crosstalk_timing: PASS' $(XTALK_SELFTEST)/plain.log)"
	python3 scripts/spef_raise.py $(XTALK_SELFTEST_SPEF) $(XTALK_SELFTEST)/raised.spef --net 'q_data[88]' --add 500
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/raised.log,FAIL frc_slice func SS plain setup slack .* in slice_inputs,\
	  with 500 fF of coupling added to the input q_data[88] in the plain reading,\
	  $(call xtalk_timing_run,plain,$(XTALK_SELFTEST)/raised.spef,$(XTALK_SELFTEST)/raised.rpt,XTALK_LATE=1 XTALK_EARLY=1))
	rm -f $(XTALK_SELFTEST)/raised.spef
	printf 'clock core_clk 1110\ndriver x/Y data core_clk 1 2 3\n' > $(XTALK_SELFTEST)/short.windows
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/windows.log,FAIL .*unparsed line,with a window line cut short,\
	  python3 scripts/coupling_windows.py $(XTALK_SELFTEST_SPEF) $(XTALK_SELFTEST)/short.windows \
	  $(XTALK_SELFTEST)/windowed.spef --summary $(XTALK_SELFTEST)/windowed.txt)
	rm -f $(XTALK_SELFTEST)/windowed.spef
	printf 'crosstalk_timing: FAIL frc_slice func SS windows setup slack -1.00 ps in core_clk (1 endpoints)\nexit status 1\n' \
	  > $(XTALK_SELFTEST)/failing.log
	printf 'crosstalk_timing: PASS frc_slice func SS windows setup and hold\nexit status 0\n' > $(XTALK_SELFTEST)/passing.log
	printf 'crosstalk_timing frc_slice func SS windows setup core_clk -- listed for the self-test\n' > $(XTALK_SELFTEST)/misses.txt
	: > $(XTALK_SELFTEST)/no_misses.txt
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/unlisted.log,unlisted crosstalk_timing: FAIL,with a miss that is not listed,\
	  python3 scripts/crosstalk_verdict.py $(XTALK_SELFTEST)/no_misses.txt crosstalk_timing "frc_slice func SS windows" \
	  $(XTALK_SELFTEST)/failing.log)
	$(call xtalk_expect_failure,$(XTALK_SELFTEST)/stale.log,the list is stale,with a listed miss that passes,\
	  python3 scripts/crosstalk_verdict.py $(XTALK_SELFTEST)/misses.txt crosstalk_timing "frc_slice func SS windows" \
	  $(XTALK_SELFTEST)/passing.log)
	python3 scripts/crosstalk_verdict.py $(XTALK_SELFTEST)/misses.txt crosstalk_timing "frc_slice func SS windows" \
	  $(XTALK_SELFTEST)/failing.log

# LIST OF MISSES
# Written anew from the judged logs after a measurement; the reason names the record that states it.
XTALK_MISS_REASON ?= release 1.1 layouts, open (runs/ record: crosstalk)

.PHONY: crosstalk-misses
crosstalk-misses:
	python3 scripts/crosstalk_verdict.py --write $(XTALK_MISSES) '$(XTALK_MISS_REASON)' \
	  $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),\
	  $(XTALK_BUILD)/$(level)/logs/windows_$(mode)_$(corner).log))) \
	  $(foreach level,$(XTALK_LEVELS),$(foreach corner,$(XTALK_CORNERS),$(XTALK_BUILD)/$(level)/logs/glitch_$(corner).log))

# CLOCK SPACING TRIAL
# Outside make signoff: the slice's route stage again from its clock-tree database, with the clock
# port's net and the clock nets whose driver pins match TRIAL_CLOCK_NETS under a non-default rule of
# TRIAL_SPACING, then its couplings and the slice's crosstalk timing in func mode. The same timing of
# the layout of record at its route stage is the trial's reference (slice-route-couplings).
TRIAL_BUILD ?= build/trials/clock_spacing
TRIAL_SPACING ?= *3
TRIAL_CLOCK_NETS ?= ^(clkbuf_[0-9]|.*u_icg)

.PHONY: slice-clock-spacing-trial slice-route-couplings
slice-clock-spacing-trial: $(VIEW_DIR)/removed.txt
	rm -rf $(TRIAL_BUILD)
	mkdir -p $(TRIAL_BUILD)/frc_slice
	$(call layout,flow/frc_slice/clock_spacing_trial.tcl,$(TRIAL_BUILD)/route.log,FLOW_BUILD=$(TRIAL_BUILD) \
	  TRIAL_START=$(SLICE_BUILD)/6_cts.odb TRIAL_SPACING='$(TRIAL_SPACING)' TRIAL_CLOCK_NETS='$(TRIAL_CLOCK_NETS)')
	grep -h -e '^clock_spacing_trial' -e 'DRT-9910' -e 'overflow of' $(TRIAL_BUILD)/route.log | head -4
	mv $(TRIAL_BUILD)/coupling.spef $(TRIAL_BUILD)/frc_slice/coupling.spef
	-$(MAKE) --no-print-directory -k crosstalk-timing-frc_slice-func-SS crosstalk-timing-frc_slice-func-FF \
	  XTALK_BUILD=$(TRIAL_BUILD) XTALK_SLICE_NETLIST=$(TRIAL_BUILD)/7_route.v

slice-route-couplings: $(VIEW_DIR)/removed.txt
	rm -rf build/trials/route_of_record
	$(MAKE) --no-print-directory coupling-spef-frc_slice CROSSTALK_BUILD=build/trials/route_of_record \
	  COUPLING_SLICE_DEF=$(SLICE_BUILD)/7_route.def
	-$(MAKE) --no-print-directory -k crosstalk-timing-frc_slice-func-SS crosstalk-timing-frc_slice-func-FF \
	  XTALK_BUILD=build/trials/route_of_record XTALK_SLICE_NETLIST=$(SLICE_BUILD)/7_route.v
