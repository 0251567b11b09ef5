# NOISE MARGINS
# Unity-gain points of the smallest approved inverter and of the data inputs of the flops that the
# routed netlists use, from the kit's transistor netlists and models in ngspice, at both corners.
CROSSTALK_BUILD ?= build/crosstalk
# The machine's kits lie under /opt/pdk where the environment names no other place.
PDK_ROOT ?= /opt/pdk
NOISE_TABLE ?= $(CROSSTALK_BUILD)/noise_margins.csv
NOISE_LOG ?= $(CROSSTALK_BUILD)/noise_margins.log
NOISE_WORK ?= $(CROSSTALK_BUILD)/margins
NOISE_NETLISTS ?= $(SLICE_BUILD)/final.v $(TOP_FINAL)/final.v
NOISE_KIT ?= $(PDK_ROOT)/asap7
NOISE_PYTHON ?= $(or $(PYTHON_EXE),python3)
NOISE_KIT_FILES := $(foreach vt,R L SL,$(NOISE_KIT)/netlist/asap7sc7p5t_28_$(vt).sp) \
                   $(NOISE_KIT)/models/ngspice/7nm_SS.pm $(NOISE_KIT)/models/ngspice/7nm_FF.pm \
                   $(NOISE_KIT)/models/osdi/bsimcmg.osdi

# $(call noise_margins,WORK,OUT,LOG,NETLISTS,OPTIONS)
noise_margins = $(NOISE_PYTHON) scripts/noise_margins.py --view $(VIEW_DIR) --kit $(NOISE_KIT) \
  $(addprefix --netlist ,$(4)) --work $(1) --out $(2) $(5) > $(3) 2>&1

.PHONY: noise-margins noise-margins-selftest

# The netlists are read as they stand and never rebuilt, so the table is written on every call.
noise-margins: $(VIEW_DIR)/removed.txt
	mkdir -p $(NOISE_WORK)
	$(call noise_margins,$(NOISE_WORK),$(NOISE_TABLE),$(NOISE_LOG),$(NOISE_NETLISTS)) || { cat $(NOISE_LOG); exit 1; }
	grep -h '^noise_margins: \(SS\|FF\|PASS\)' $(NOISE_LOG)

# SELF-TEST
# A one-flop netlist at SS with RVT cells passes first, then each broken input must fail with the
# script's own message for that fault.
NOISE_SELFTEST := $(NOISE_WORK)/selftest

# $(call noise_expect_failure,NAME,PATTERN,TEXT,OPTIONS)
define noise_expect_failure
	if $(call noise_margins,$(NOISE_SELFTEST)/$(1),$(NOISE_SELFTEST)/$(1).csv,$(NOISE_SELFTEST)/$(1).log,\
	  $(NOISE_SELFTEST)/flop.v,--corners SS --vt R $(4)); then \
	  echo "noise-margins-selftest: passed $(3)"; exit 1; fi
	grep -q -e '$(2)' $(NOISE_SELFTEST)/$(1).log || { tail -5 $(NOISE_SELFTEST)/$(1).log; \
	  echo "noise-margins-selftest: failed $(3), but not on the fault"; exit 1; }
	echo "noise-margins-selftest: fails $(3): $$(grep -m1 -e '$(2)' $(NOISE_SELFTEST)/$(1).log)"
endef

noise-margins-selftest: scripts/noise_margins.py $(VIEW_DIR)/removed.txt $(NOISE_KIT_FILES)
	rm -rf $(NOISE_SELFTEST)
	mkdir -p $(NOISE_SELFTEST)
	printf 'module flop (clk, se, d, q);\n  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .SE(se), .D(d), .SI(d), .QN(q));\nendmodule\n' \
	  > $(NOISE_SELFTEST)/flop.v
	$(call noise_margins,$(NOISE_SELFTEST)/good,$(NOISE_SELFTEST)/good.csv,$(NOISE_SELFTEST)/good.log,\
	  $(NOISE_SELFTEST)/flop.v,--corners SS --vt R) || { cat $(NOISE_SELFTEST)/good.log; exit 1; }
	echo "noise-margins-selftest: passes on the kit's cells: $$(grep -h '^noise_margins: PASS' $(NOISE_SELFTEST)/good.log)"
	$(call noise_expect_failure,buffer,transfer is not inverting,with a buffer in place of the inverter,--inverter BUF)
	$(call noise_expect_failure,models,missing model file,without the model file,--models $(NOISE_SELFTEST)/no_models)
	printf 'not a compiled model\n' > $(NOISE_SELFTEST)/broken.osdi
	$(call noise_expect_failure,osdi,ngspice failed,with a broken compiled device model,--osdi $(NOISE_SELFTEST)/broken.osdi)
	echo "noise-margins-selftest: PASS"
