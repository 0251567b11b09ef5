# COUPLING EXTRACTION
# Each level's final layout is extracted as it stands, with couplings kept by pairs of nets; make
# never rebuilds a layout here, so a missing one fails the run. The flat level merges the slice's
# final DEF into the four copies of the top's and is read on the hierarchical netlist.
ifndef COUPLING_EXTRACT_MK
COUPLING_EXTRACT_MK := $(lastword $(MAKEFILE_LIST))

CROSSTALK_BUILD ?= build/crosstalk
# Threshold in fF, summed over a pair of nets: at 0.002 every level keeps over 99 % of its coupling,
# and the file is 8 % smaller than at 0; at 0.003 the slice keeps only 97 %. The reach in tracks is
# the extractor's default, and 4 tracks gave the slice's total capacitance within 0.04 %.
COUPLING_THRESHOLD ?= 0.002
COUPLING_REACH ?= 10
COUPLING_TOP_DEF ?= $(TOP_FINAL)/final.def
COUPLING_SLICE_DEF ?= $(SLICE_BUILD)/final.def
COUPLING_SLICE_LEF ?= $(SLICE_BUILD)/views/frc_slice.lef
COUPLING_FLAT_DEF ?= $(CROSSTALK_BUILD)/flat/flat.def

# $(call coupling_inputs,LEVEL,DEF)
coupling_inputs = EXTRACT_LEVEL=$(1) EXTRACT_DEF=$(2) EXTRACT_VIEW=$(VIEW_DIR) EXTRACT_DIR=$(CROSSTALK_BUILD)/$(1) \
  EXTRACT_THRESHOLD=$(COUPLING_THRESHOLD) EXTRACT_REACH=$(COUPLING_REACH) EXTRACT_SLICE_LEF=$(COUPLING_SLICE_LEF) \
  EXTRACT_TOP_NETLIST=$(TOP_FINAL)/final.v EXTRACT_SLICE_NETLIST=$(SLICE_BUILD)/final.v \
  EXTRACT_SLICE_LIB=$(SLICE_BUILD)/views/frc_slice_SS.lib

# $(call flatten,TOP_DEF,SLICE_DEF,OUT)
flatten = python3 scripts/flatten_def.py --top $(1) --slice $(2) --output $(3) \
  $$(ls $(VIEW_DIR)/lef/*.lef $(COUPLING_SLICE_LEF) | sed 's/^/--lef /')

# $(call coupling_spef,LEVEL,DEF)
# Extracts at the threshold and at 0 for the share kept, then reads the SPEF back on the level's
# netlist to show that every loaded driver is annotated.
define coupling_spef
	$(call layout,scripts/coupling_extract.tcl,$(CROSSTALK_BUILD)/$(1)/extract.log,$(call coupling_inputs,$(1),$(2)))
	grep -h '^coupling_extract' $(CROSSTALK_BUILD)/$(1)/extract.log
	$(call layout,scripts/coupling_extract.tcl,$(CROSSTALK_BUILD)/$(1)/annotation.log,\
	  $(call coupling_inputs,$(1),$(2)) EXTRACT_STEP=annotation)
	grep -h '^coupling_extract' $(CROSSTALK_BUILD)/$(1)/annotation.log
endef

.PHONY: coupling-spef coupling-spef-frc_slice coupling-spef-peel_frc coupling-spef-flat coupling-extract-selftest \
        coupling-run

coupling-spef: coupling-spef-frc_slice coupling-spef-peel_frc coupling-spef-flat

coupling-spef-frc_slice: $(VIEW_DIR)/removed.txt
	$(call coupling_spef,frc_slice,$(COUPLING_SLICE_DEF))

coupling-spef-peel_frc: $(VIEW_DIR)/removed.txt
	$(call coupling_spef,peel_frc,$(COUPLING_TOP_DEF))

# The flat DEF is written anew on each run, from the layouts as they stand.
coupling-spef-flat: $(VIEW_DIR)/removed.txt
	mkdir -p $(dir $(COUPLING_FLAT_DEF))
	$(call flatten,$(COUPLING_TOP_DEF),$(COUPLING_SLICE_DEF),$(COUPLING_FLAT_DEF).part) \
	  > $(CROSSTALK_BUILD)/flat/flatten.log 2>&1 || { cat $(CROSSTALK_BUILD)/flat/flatten.log; exit 1; }
	mv $(COUPLING_FLAT_DEF).part $(COUPLING_FLAT_DEF)
	cat $(CROSSTALK_BUILD)/flat/flatten.log
	$(call coupling_spef,flat,$(COUPLING_FLAT_DEF))

# SELF-TEST
# Each script runs on a broken copy of one input and must fail there with the fault's own message.
COUPLING_SELFTEST := $(CROSSTALK_BUILD)/selftest

coupling-run:
	$(call layout,scripts/coupling_extract.tcl,$(COUPLING_RUN_LOG),$(COUPLING_RUN_VARIABLES))

# $(call coupling_expect_failure,COMMAND,OUTPUT,LOG,PATTERN,TEXT)
define coupling_expect_failure
	if $(1) > $(2) 2>&1; then echo "coupling-extract-selftest: passed $(5)"; exit 1; fi
	grep -q -e '$(4)' $(3) || { tail -20 $(3); echo "coupling-extract-selftest: failed $(5), but not on the fault"; exit 1; }
	echo "coupling-extract-selftest: fails $(5): $$(grep -m1 -e '$(4)' $(3))"
endef

# $(call coupling_flatten_failure,TOP_DEF,SLICE_DEF,NAME,PATTERN,TEXT)
coupling_flatten_failure = $(call coupling_expect_failure,$(call flatten,$(1),$(2),$(COUPLING_SELFTEST)/$(3).def),\
  $(COUPLING_SELFTEST)/$(3).log,$(COUPLING_SELFTEST)/$(3).log,$(4),$(5))

# $(call coupling_run_failure,NAME,PATTERN,TEXT,VARIABLES)
# The inner make names this file too, since the top Makefile need not include it.
coupling_run_failure = $(call coupling_expect_failure,$(MAKE) --no-print-directory \
  -f $(firstword $(MAKEFILE_LIST)) -f $(COUPLING_EXTRACT_MK) coupling-run \
  COUPLING_RUN_LOG=$(COUPLING_SELFTEST)/$(1).log 'COUPLING_RUN_VARIABLES=$(4)',$(COUPLING_SELFTEST)/$(1).make,\
  $(COUPLING_SELFTEST)/$(1).log,$(2),$(3))

coupling-extract-selftest: $(VIEW_DIR)/removed.txt
	rm -rf $(COUPLING_SELFTEST)
	mkdir -p $(COUPLING_SELFTEST)
	sed -e 's/^    - tx_valid + NET tx_valid /    - tx_valid_renamed + NET tx_valid /' \
	  -e 's/( PIN tx_valid )/( PIN tx_valid_renamed )/' $(COUPLING_SLICE_DEF) > $(COUPLING_SELFTEST)/renamed_pin.def
	test $$(grep -c 'tx_valid_renamed' $(COUPLING_SELFTEST)/renamed_pin.def) -eq 2
	$(call coupling_flatten_failure,$(COUPLING_TOP_DEF),$(COUPLING_SELFTEST)/renamed_pin.def,flatten_renamed_pin,\
	  FAIL 4 slice pins have no top net: u_slice0/tx_valid_renamed,with a slice pin renamed)
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } !/^ *- u_slice3 frc_slice /' $(COUPLING_TOP_DEF) \
	  > $(COUPLING_SELFTEST)/no_slice3.def
	$(call coupling_flatten_failure,$(COUPLING_SELFTEST)/no_slice3.def,$(COUPLING_SLICE_DEF),flatten_no_slice3,\
	  FAIL the top holds 3 instances of frc_slice,with u_slice3 taken out of the top)
	sed -e '/^ *- u_slice1 frc_slice /s/ FN ;$$/ N ;/' $(COUPLING_TOP_DEF) > $(COUPLING_SELFTEST)/unflipped.def
	grep -q '^ *- u_slice1 frc_slice .* N ;$$' $(COUPLING_SELFTEST)/unflipped.def
	$(call coupling_flatten_failure,$(COUPLING_SELFTEST)/unflipped.def,$(COUPLING_SLICE_DEF),flatten_unflipped,\
	  FAIL .*slice pins.* touch no wire of their top net: u_slice1/,with u_slice1 placed N in place of FN)
	sed -e 's/^NETS \([0-9]*\) ;/NETS 1\1 ;/' $(COUPLING_SLICE_DEF) > $(COUPLING_SELFTEST)/net_count.def
	$(call coupling_flatten_failure,$(COUPLING_TOP_DEF),$(COUPLING_SELFTEST)/net_count.def,flatten_net_count,\
	  FAIL .*section NETS declares,with the slice's net count off)
	$(call coupling_run_failure,extract_missing,FAIL missing input def,with no DEF,\
	  $(call coupling_inputs,frc_slice,$(COUPLING_SELFTEST)/none.def) EXTRACT_DIR=$(COUPLING_SELFTEST)/missing)
	$(call coupling_run_failure,extract_not_flat,FAIL .* it is not flat,with the top's DEF in place of the flat one,\
	  $(call coupling_inputs,flat,$(COUPLING_TOP_DEF)) EXTRACT_DIR=$(COUPLING_SELFTEST)/not_flat)
	mkdir -p $(COUPLING_SELFTEST)/slice_as_flat
	sed -e 's/^\*DESIGN "frc_slice"/*DESIGN "peel_frc"/' $(SLICE_BUILD)/spef/frc_slice_SS.spef \
	  > $(COUPLING_SELFTEST)/slice_as_flat/coupling.spef
	$(call coupling_run_failure,annotation_slice_as_flat,FAIL .*drivers with loads have no parasitics,with the slice's SPEF read as the flat one,\
	  $(call coupling_inputs,flat,none) EXTRACT_STEP=annotation EXTRACT_DIR=$(COUPLING_SELFTEST)/slice_as_flat)

endif
