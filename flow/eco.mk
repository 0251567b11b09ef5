# RELEASE 1.1 ECO SOURCES
# Release 1.0's RTL, benches and layout scripts stay as they are, so make rebuilds its layout, the
# ECO's start. Release 1.1's changes are patches in eco/, applied here to a copy of the sources.
ECO_SRC ?= build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv tb/reset/*.sv models/*.v))

$(eval $(call content_stamp,build/eco/stamps/src.sha,$(ECO_PATCHES) $(ECO_COPIED)))
$(ECO_SRC)/applied.txt: build/eco/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied.txt

ECO_RTL_SOURCES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))

# RELEASE 1.1 SYNTHESIS
# The same script and constraints as release 1.0, on the patched RTL. Its netlist is the reference
# from which the ECO takes the changed registers' cones, and the one that equivalence compares.
ECO_BUILD ?= build/peel_frc_eco
ECO_NETLIST := $(ECO_BUILD)/synth/synth.v

synth-peel_frc_eco: $(ECO_NETLIST)

$(eval $(call content_stamp,$(ECO_BUILD)/stamps/synth.sha,\
  $(ECO_SRC)/applied.txt $(FLOW_SDC_DIR)/peel_frc.sdc tools/synth.tcl $(VIEW_DIR)/removed.txt))
$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth.sha
	$(call synthesize,peel_frc,$(@D),$(FLOW_SDC_DIR)/peel_frc.sdc,$(ECO_RTL_SOURCES),frc_slice)

.PHONY: eco-src synth-peel_frc_eco

# PATCH
# The changed registers' cones, from release 1.0's routed netlist to release 1.1's synthesized one;
# the solver proves each net that the patch takes over from the start.
ECO_PATCH := $(ECO_BUILD)/patch/patch.txt

eco-patch-peel_frc: $(ECO_PATCH)

$(eval $(call content_stamp,$(ECO_BUILD)/stamps/patch.sha,\
  $(TOP_LAYOUT)/final.v $(ECO_NETLIST) scripts/eco_patch.py $(VIEW_DIR)/removed.txt $(TOP_LAYOUT_SLICE_VIEW)/frc_slice_SS.lib))
$(ECO_PATCH): $(ECO_BUILD)/stamps/patch.sha
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --start $(TOP_LAYOUT)/final.v --new $(ECO_NETLIST) \
	  --lib-list $(VIEW_DIR)/libs_SS.txt --lib $(TOP_LAYOUT_SLICE_VIEW)/frc_slice_SS.lib --prove u_apb_regs. --prove u_core_regs. \
	  --out $@ --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	head -1 $(@D)/patch.rpt

.PHONY: eco-patch-peel_frc

# SCAN CHAINS
# The patch adds no flop and leaves every scan input as it was, so the chains are release 1.0's;
# the shift simulation of the own checks runs them on the ECO's netlist.
$(ECO_BUILD)/reports/scan_chains.rpt: $(TOP_LAYOUT)/reports/scan_chains.rpt
	mkdir -p $(@D)
	cp $< $@

# The scan stage writes release 1.0's chain report beside its database.
$(TOP_LAYOUT)/reports/scan_chains.rpt: $(TOP_LAYOUT)/4_scan.odb ;
