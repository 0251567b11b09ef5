# OWN CHECKS OF THE ROUTED LEVELS
# Each check reads the final products as they stand and never rebuilds them, so a missing input
# fails the check. Point the variables at other files to check those instead.
CHECK_BUILD ?= build/checks
CHECK_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
CHECK_SLICE_DEF ?= $(SLICE_BUILD)/final.def
CHECK_SLICE_START ?= $(SLICE_NETLIST)
CHECK_SLICE_LEF ?= $(SLICE_BUILD)/views/frc_slice.lef
CHECK_SLICE_CHAINS ?= 24
CHECK_SLICE_CHAIN_REPORT ?= none
CHECK_TOP_NETLIST ?= $(TOP_FINAL)/final.v
CHECK_TOP_DEF ?= $(TOP_FINAL)/final.def
CHECK_TOP_CHAINS ?= 126
CHECK_TOP_CHAIN_REPORT ?= $(TOP_FINAL)/reports/scan_chains.rpt
CHECK_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS ?= $(sort $(wildcard models/fakeram*.v))
CHECK_TIMEOUT ?= 600

.PHONY: checks check-scan-frc_slice check-scan-peel_frc check-cells-frc_slice check-cells-peel_frc \
        check-targets-frc_slice check-targets-peel_frc check-ir-peel_frc checks-selftest

checks: check-scan-frc_slice check-cells-frc_slice check-targets-frc_slice \
        check-scan-peel_frc check-cells-peel_frc check-targets-peel_frc check-ir-peel_frc

# SCAN SHIFT
# $(call scan_check,OUT_DIR,CHAINS,NETLISTS)
define scan_check
	rm -rf $(1)
	tclsh scripts/checks/scan_setup.tcl $(1) $(2) $(CHECK_CELL_MODELS) $(3) -- $(CHECK_MACRO_MODELS)
	$(call simulate_chains,scan_shift_tb,-f $(1)/files.f scripts/checks/scan_shift_tb.sv,$(1)/scan.log)
	grep -h '^chain\|^scan shift' $(1)/scan.log
endef

check-scan-frc_slice:
	$(call scan_check,$(CHECK_BUILD)/scan_frc_slice,$(CHECK_SLICE_CHAINS),$(CHECK_SLICE_NETLIST))

# The top's netlist holds the slice as a module of its own, so the slice's netlist is read with it.
check-scan-peel_frc:
	$(call scan_check,$(CHECK_BUILD)/scan_peel_frc,$(CHECK_TOP_CHAINS),$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))

# APPROVED VIEW AND SLVT SHARE
check-cells-frc_slice: $(VIEW_DIR)/removed.txt
	mkdir -p $(CHECK_BUILD)
	tclsh scripts/checks/check_cells.tcl $(VIEW_DIR) $(CHECK_SLICE_NETLIST) \
	  > $(CHECK_BUILD)/cells_frc_slice.log 2>&1 || { cat $(CHECK_BUILD)/cells_frc_slice.log; exit 1; }
	cat $(CHECK_BUILD)/cells_frc_slice.log

check-cells-peel_frc: $(VIEW_DIR)/removed.txt
	mkdir -p $(CHECK_BUILD)
	tclsh scripts/checks/check_cells.tcl $(VIEW_DIR) $(CHECK_TOP_NETLIST) frc_slice \
	  > $(CHECK_BUILD)/cells_peel_frc.log 2>&1 || { cat $(CHECK_BUILD)/cells_peel_frc.log; exit 1; }
	cat $(CHECK_BUILD)/cells_peel_frc.log

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
check-targets-frc_slice check-targets-peel_frc: LAYOUT_THREADS = 1

check-targets-frc_slice: $(VIEW_DIR)/removed.txt
	$(call layout,scripts/checks/check_targets.tcl,$(CHECK_BUILD)/targets_frc_slice.log,\
	  CHECK_LEVEL=frc_slice CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_VIEW=$(VIEW_DIR) CHECK_CHAINS=$(CHECK_SLICE_CHAINS) \
	  CHECK_START_NETLIST=$(CHECK_SLICE_START) CHECK_CHAIN_REPORT=$(CHECK_SLICE_CHAIN_REPORT) timeout $(CHECK_TIMEOUT))
	grep -h '^ok\|^FAIL\|^info\|^check_targets' $(CHECK_BUILD)/targets_frc_slice.log

check-targets-peel_frc: $(VIEW_DIR)/removed.txt $(CHECK_TOP_CHAIN_REPORT)
	$(call layout,scripts/checks/check_targets.tcl,$(CHECK_BUILD)/targets_peel_frc.log,\
	  CHECK_LEVEL=peel_frc CHECK_DEF=$(CHECK_TOP_DEF) CHECK_VIEW=$(VIEW_DIR) CHECK_CHAINS=$(CHECK_TOP_CHAINS) \
	  CHECK_BLOCK_LEF=$(CHECK_SLICE_LEF) CHECK_CHAIN_REPORT=$(CHECK_TOP_CHAIN_REPORT) timeout $(CHECK_TIMEOUT))
	grep -h '^ok\|^FAIL\|^info\|^check_targets' $(CHECK_BUILD)/targets_peel_frc.log

# TOP IR DROP
# Stands in for the sign-off IR check at the top (see the README): the same bump plan, powers and
# limit, with each slice's current spread over its supply pins. Reads the top's sign-off power report.
CHECK_TOP_ODB ?= $(TOP_FINAL)/final.odb
CHECK_TOP_POWER ?= $(TOP_SIGNOFF_DIR)/power/instances.tsv
CHECK_SLICE_REPORT ?= build/signoff/frc_slice/report.json
CHECK_TOP_BUMPS ?= signoff/peel_frc.bumps.toml
CHECK_TOP_IR_LIMIT ?= 1.75

check-ir-peel_frc: $(VIEW_DIR)/removed.txt
	rm -rf $(CHECK_BUILD)/ir_peel_frc
	python3 scripts/checks/top_ir_inputs.py $(CHECK_TOP_POWER) $(CHECK_SLICE_REPORT) signoff/peel_frc.limits.toml \
	  $(CHECK_TOP_BUMPS) $(CHECK_BUILD)/ir_peel_frc
	$(call layout,scripts/checks/top_ir.tcl,$(CHECK_BUILD)/ir_peel_frc.log,\
	  FLOW_BUILD=$(TOP_FINAL) FLOW_VIEW=$(VIEW_DIR) SLICE_VIEW=$(TOP_SLICE_VIEW) FLOW_SDC_DIR=constraints CHECK_DB=$(CHECK_TOP_ODB) \
	  CHECK_INPUTS=$(CHECK_BUILD)/ir_peel_frc CHECK_LIMIT=$(CHECK_TOP_IR_LIMIT) timeout $(CHECK_TIMEOUT))
	grep -h '^ok\|^FAIL\|^info\|^top_ir' $(CHECK_BUILD)/ir_peel_frc.log

# SELF-TEST
# Each check runs on a broken copy of its input and must fail there with the fault's own message.
CHECK_SELFTEST := $(CHECK_BUILD)/selftest

# $(call check_expect_failure,TARGET,VARIABLES,LOG,PATTERN,TEXT)
define check_expect_failure
	if $(MAKE) --no-print-directory $(1) $(2) CHECK_BUILD=$(CHECK_SELFTEST)/$(notdir $(3:.log=)) > $(3) 2>&1; then \
	  echo "selftest: $(1) passed $(5)"; exit 1; fi
	grep -q -r -e '$(4)' $(3) $(CHECK_SELFTEST)/$(notdir $(3:.log=)) \
	  || { tail -20 $(3); echo "selftest: $(1) failed $(5), but not on the fault"; exit 1; }
	echo "selftest: $(1) fails $(5)"
endef

checks-selftest: $(VIEW_DIR)/removed.txt
	rm -rf $(CHECK_SELFTEST)
	mkdir -p $(CHECK_SELFTEST)
	tclsh scripts/checks/break_copy.tcl swap-si $(CHECK_SLICE_NETLIST) $(CHECK_SELFTEST)/swap_si.v
	$(call check_expect_failure,check-scan-frc_slice,CHECK_SLICE_NETLIST=$(CHECK_SELFTEST)/swap_si.v,\
	  $(CHECK_SELFTEST)/scan_swap_si.log,^chain .* FAIL,with two SI pins swapped)
	tclsh scripts/checks/break_copy.tcl tie-si $(CHECK_SLICE_NETLIST) $(CHECK_SELFTEST)/tie_si.v
	$(call check_expect_failure,check-scan-frc_slice,CHECK_SLICE_NETLIST=$(CHECK_SELFTEST)/tie_si.v,\
	  $(CHECK_SELFTEST)/scan_tie_si.log,^chain .* FAIL,with one SI pin tied low)
	tclsh scripts/checks/break_copy.tcl excluded-cell $(CHECK_SLICE_NETLIST) $(CHECK_SELFTEST)/excluded_cell.v
	$(call check_expect_failure,check-cells-frc_slice,CHECK_SLICE_NETLIST=$(CHECK_SELFTEST)/excluded_cell.v,\
	  $(CHECK_SELFTEST)/cells_excluded.log,^FAIL 1 instances of INVxp33,with one xp33 inverter)
	tclsh scripts/checks/break_copy.tcl slvt $(CHECK_SLICE_NETLIST) $(CHECK_SELFTEST)/slvt.v \
	  $(VIEW_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
	$(call check_expect_failure,check-cells-frc_slice,CHECK_SLICE_NETLIST=$(CHECK_SELFTEST)/slvt.v,\
	  $(CHECK_SELFTEST)/cells_slvt.log,^FAIL SLVT,with 35% SLVT cells)
	tclsh scripts/checks/break_copy.tcl open-si $(CHECK_SLICE_DEF) $(CHECK_SELFTEST)/open_si.def
	$(call check_expect_failure,check-targets-frc_slice,CHECK_SLICE_DEF=$(CHECK_SELFTEST)/open_si.def,\
	  $(CHECK_SELFTEST)/targets_open_si.log,^FAIL chain .* ends at,with one SI pin left open)
	tclsh scripts/checks/break_copy.tcl excluded-cell $(CHECK_SLICE_DEF) $(CHECK_SELFTEST)/excluded_cell.def
	$(call check_expect_failure,check-targets-frc_slice,CHECK_SLICE_DEF=$(CHECK_SELFTEST)/excluded_cell.def,\
	  $(CHECK_SELFTEST)/targets_excluded.log,^ERROR read_def,with one xp33 inverter placed)
	$(call check_expect_failure,check-targets-frc_slice,CHECK_SLICE_START=$(CHECK_SLICE_NETLIST),\
	  $(CHECK_SELFTEST)/targets_start.log,^FAIL starting utilization,with the routed netlist as the synthesized one)
	tclsh scripts/checks/break_copy.tcl swap-si $(CHECK_TOP_NETLIST) $(CHECK_SELFTEST)/top_swap_si.v
	$(call check_expect_failure,check-scan-peel_frc,CHECK_TOP_NETLIST=$(CHECK_SELFTEST)/top_swap_si.v,\
	  $(CHECK_SELFTEST)/scan_top_swap_si.log,^chain .* FAIL,with two of the top's SI pins swapped)
	tclsh scripts/checks/break_copy.tcl excluded-cell $(CHECK_TOP_NETLIST) $(CHECK_SELFTEST)/top_excluded_cell.v
	$(call check_expect_failure,check-cells-peel_frc,CHECK_TOP_NETLIST=$(CHECK_SELFTEST)/top_excluded_cell.v,\
	  $(CHECK_SELFTEST)/cells_top_excluded.log,^FAIL 1 instances of INVxp33,with one xp33 inverter in the top)
	tclsh scripts/checks/break_copy.tcl move-slice $(CHECK_TOP_DEF) $(CHECK_SELFTEST)/moved_slice.def "u_slice1 2.5"
	$(call check_expect_failure,check-targets-peel_frc,CHECK_TOP_DEF=$(CHECK_SELFTEST)/moved_slice.def,\
	  $(CHECK_SELFTEST)/targets_moved_slice.log,^FAIL channel between u_slice0 and u_slice1,with a channel 2.5 um wider)
	python3 scripts/checks/break_copy_bumps.py $(CHECK_TOP_BUMPS) $(CHECK_SELFTEST)/one_bump.toml
	$(call check_expect_failure,check-ir-peel_frc,CHECK_TOP_BUMPS=$(CHECK_SELFTEST)/one_bump.toml,\
	  $(CHECK_SELFTEST)/ir_one_bump.log,^FAIL drop/VDD,with one bump a rail)
