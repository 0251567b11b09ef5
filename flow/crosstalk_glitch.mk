# CROSSTALK GLITCH CHECK
# Each run reads a level's coupling parasitics as they stand and never rebuilds the layout, so a
# missing input fails the run. Reports go to build/crosstalk/LEVEL/glitch_CORNER.rpt.
GLITCH_BUILD ?= build/crosstalk
GLITCH_MARGINS ?= $(GLITCH_BUILD)/noise_margins.csv
GLITCH_CLASSES ?=
GLITCH_PORT_DRIVERS ?=
GLITCH_SPEF_frc_slice ?= $(GLITCH_BUILD)/frc_slice/coupling.spef
GLITCH_SPEF_peel_frc ?= $(GLITCH_BUILD)/peel_frc/coupling.spef
GLITCH_SPEF_flat ?= $(GLITCH_BUILD)/flat/coupling.spef
GLITCH_SLICE_VIEW ?= $(SLICE_BUILD)/views

# Port drivers come from the SDC of the level whose ports the parasitics hold. The flat level has the
# top's ports.
GLITCH_SDC_frc_slice = constraints/frc_slice.sdc
GLITCH_SDC_peel_frc = constraints/peel_frc.sdc
GLITCH_SDC_flat = constraints/peel_frc.sdc

GLITCH_TARGETS := $(foreach level,frc_slice peel_frc flat,glitch-$(level)-SS glitch-$(level)-FF)

.PHONY: glitch glitch-selftest $(GLITCH_TARGETS)

glitch: $(GLITCH_TARGETS)

# $(call glitch_check,LEVEL,CORNER,SPEF,REPORT[,MORE_ARGUMENTS])
define glitch_check
	mkdir -p $(dir $(4))
	python3 scripts/glitch_check.py --level $(1) --corner $(2) --spef $(3) --libs $(VIEW_DIR)/libs_$(2).txt \
	  --sdc $(GLITCH_SDC_$(1)) --margins $(GLITCH_MARGINS) --report $(4) $(5) \
	  $(if $(GLITCH_CLASSES),--classes $(GLITCH_CLASSES)) \
	  $(if $(GLITCH_PORT_DRIVERS),--port-drivers $(GLITCH_PORT_DRIVERS))
endef

glitch-frc_slice-SS glitch-frc_slice-FF: glitch-frc_slice-%: $(GLITCH_SPEF_frc_slice) $(GLITCH_MARGINS) \
  $(VIEW_DIR)/removed.txt
	$(call glitch_check,frc_slice,$*,$(GLITCH_SPEF_frc_slice),$(GLITCH_BUILD)/frc_slice/glitch_$*.rpt)

# The top alone holds the slices as blocks, read from their timing views as they stand.
glitch-peel_frc-SS glitch-peel_frc-FF: glitch-peel_frc-%: $(GLITCH_SPEF_peel_frc) $(GLITCH_MARGINS) \
  $(VIEW_DIR)/removed.txt
	$(call glitch_check,peel_frc,$*,$(GLITCH_SPEF_peel_frc),$(GLITCH_BUILD)/peel_frc/glitch_$*.rpt,\
	  --lib $(GLITCH_SLICE_VIEW)/frc_slice_$*.lib)

glitch-flat-SS glitch-flat-FF: glitch-flat-%: $(GLITCH_SPEF_flat) $(GLITCH_MARGINS) $(VIEW_DIR)/removed.txt
	$(call glitch_check,flat,$*,$(GLITCH_SPEF_flat),$(GLITCH_BUILD)/flat/glitch_$*.rpt)

# SELF-TEST
# The check runs on broken copies of the slice's parasitics and of its Liberty list, and must fail
# there on the fault: one coupling raised to 50 fF on the net that the breaking step names (a net
# that passes on the original file), one line that is not SPEF inside a net, and the list without
# the file that holds the RVT AND-OR cells.
GLITCH_SELFTEST := $(GLITCH_BUILD)/glitch_work/selftest
GLITCH_SELFTEST_RUN = python3 scripts/glitch_check.py --level selftest --corner SS --sdc $(GLITCH_SDC_frc_slice) \
  --margins $(GLITCH_MARGINS)

# $(call glitch_expect_failure,NAME,SPEF,LIBS,TEXT,GREP_OPTION,PATTERN)
define glitch_expect_failure
	if $(GLITCH_SELFTEST_RUN) --spef $(2) --libs $(3) --report $(GLITCH_SELFTEST)/$(1).rpt \
	  > $(GLITCH_SELFTEST)/$(1).log 2>&1; then echo "glitch-selftest: the check passed $(strip $(4))"; exit 1; fi
	grep -q $(5) "$(6)" $(GLITCH_SELFTEST)/$(1).rpt || { tail -20 $(GLITCH_SELFTEST)/$(1).log; \
	  echo "glitch-selftest: the check failed $(strip $(4)), but not on the fault"; exit 1; }
	echo "glitch-selftest: fails $(strip $(4)): $$(grep -m1 $(5) "$(6)" $(GLITCH_SELFTEST)/$(1).rpt | cut -c1-160)"
endef

glitch-selftest: $(GLITCH_SPEF_frc_slice) $(GLITCH_MARGINS) $(VIEW_DIR)/removed.txt
	rm -rf $(GLITCH_SELFTEST)
	mkdir -p $(GLITCH_SELFTEST)
	python3 scripts/glitch_check.py break raise-coupling $(GLITCH_SPEF_frc_slice) $(GLITCH_SELFTEST)/raised.spef \
	  > $(GLITCH_SELFTEST)/raised.net
	$(GLITCH_SELFTEST_RUN) --spef $(GLITCH_SPEF_frc_slice) --libs $(VIEW_DIR)/libs_SS.txt \
	  --report $(GLITCH_SELFTEST)/original.rpt > $(GLITCH_SELFTEST)/original.log 2>&1 || true
	grep -q '^glitch_check: ' $(GLITCH_SELFTEST)/original.rpt
	! sed 's/ (b) low.*//' $(GLITCH_SELFTEST)/original.rpt | grep -q -F -x "  FAIL $$(cat $(GLITCH_SELFTEST)/raised.net)" \
	  || { echo "glitch-selftest: $$(cat $(GLITCH_SELFTEST)/raised.net) fails before its coupling is raised"; exit 1; }
	$(call glitch_expect_failure,raised,$(GLITCH_SELFTEST)/raised.spef,$(VIEW_DIR)/libs_SS.txt,\
	  with one coupling raised to 50 fF,-F,  FAIL $$(cat $(GLITCH_SELFTEST)/raised.net) (b))
	python3 scripts/glitch_check.py break bad-line $(GLITCH_SPEF_frc_slice) $(GLITCH_SELFTEST)/bad_line.spef \
	  > $(GLITCH_SELFTEST)/bad_line.net
	$(call glitch_expect_failure,bad_line,$(GLITCH_SELFTEST)/bad_line.spef,$(VIEW_DIR)/libs_SS.txt,\
	  with a line that is not SPEF,-F,  FAIL $$(cat $(GLITCH_SELFTEST)/bad_line.net): SPEF line)
	grep -v 'AO_RVT' $(VIEW_DIR)/libs_SS.txt > $(GLITCH_SELFTEST)/libs_no_ao.txt
	$(call glitch_expect_failure,missing_cell,$(GLITCH_SPEF_frc_slice),$(GLITCH_SELFTEST)/libs_no_ao.txt,\
	  with the RVT AND-OR cells left out of the Liberty files,-e,^  FAIL .*cell AO[0-9A-Za-z_]*_R is not in the Liberty)
	rm -f $(GLITCH_SELFTEST)/*.spef
