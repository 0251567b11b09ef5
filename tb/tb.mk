# FOUR-STATE RESET CHECKS
# Every control output must be known from the end of the minimum reset pulse on, in RTL and in the
# synthesized and routed netlists, from registers and memories that start unknown.
TB_BUILD ?= build/tb
RESET_BUILD := $(TB_BUILD)/reset

.PHONY: reset-x reset-x-front-end reset-x-routed reset-x-slice reset-x-top reset-x-slice-netlist \
        reset-x-top-netlist reset-x-netlists reset-x-eco reset-x-eco-netlist reset-x-slice-routed \
        reset-x-top-routed reset-x-selftest

SLICE_RTL_FILES := rtl/frc_pkg.sv rtl/frc_sram_256x128.sv rtl/frc_sram_256x32.sv rtl/frc_sram_64x256.sv \
                   rtl/frc_clock_gate.sv rtl/frc_sample_match.sv rtl/frc_frag_match.sv rtl/frc_allocate.sv \
                   rtl/frc_spill_table.sv rtl/frc_tag_table.sv rtl/frc_slice_engine.sv rtl/frc_tile_xfer.sv \
                   rtl/frc_slice.sv
TOP_RTL_FILES := rtl/frc_sram_256x64.sv rtl/frc_sync2.sv rtl/frc_reset_sync.sv rtl/frc_depth_stage.sv \
                 rtl/frc_export_pool.sv rtl/frc_tile_state.sv rtl/frc_l2_request_side.sv \
                 rtl/frc_l2_response_side.sv rtl/frc_l2_link.sv rtl/frc_apb_regs.sv rtl/frc_core_regs.sv \
                 rtl/peel_frc.sv
SLICE_MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v models/fakeram7_64x256.v
TOP_MACRO_MODELS := $(SLICE_MACRO_MODELS) models/fakeram_256x64.v

# CELL MODELS
# The platform has models of the RVT cells only. The netlists also use LVT and SLVT cells, whose
# logic is the same, so renamed copies are made in the build folder. The copies rename the shared
# primitives and their include guards too, or the first file's definitions would stand for all.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))

define cell_model_copy
$(RESET_BUILD)/cells/$(basename $(notdir $(1)))_$(2).v: $(1)
	mkdir -p $$(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g' -e 's/altos_/altos_$(2)_/g' $$< > $$@
endef

CELL_MODELS := $(RVT_CELL_MODELS) \
               $(foreach vt,L SL,$(foreach model,$(RVT_CELL_MODELS),$(RESET_BUILD)/cells/$(basename $(notdir $(model)))_$(vt).v))
$(foreach vt,L SL,$(foreach model,$(RVT_CELL_MODELS),$(eval $(call cell_model_copy,$(model),$(vt)))))

# RTL RUNS
reset-x-slice:
	$(call simulate,frc_slice_reset_tb,$(SLICE_RTL_FILES) $(SLICE_MACRO_MODELS) \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/reset/frc_slice_reset_tb.sv,$(RESET_BUILD)/slice_rtl.log)

reset-x-top:
	$(call simulate,peel_frc_reset_tb,$(SLICE_RTL_FILES) $(TOP_RTL_FILES) $(TOP_MACRO_MODELS) \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/top_rtl.log)

# NETLIST RUNS
# The top's netlist holds the slices as black boxes: it runs once with the slice's RTL and once
# with the slice's netlist.
reset-x-slice-netlist: $(SLICE_NETLIST) $(CELL_MODELS)
	$(call simulate_netlist,frc_slice_reset_tb,rtl/frc_pkg.sv $(SLICE_MACRO_MODELS) $(CELL_MODELS) \
	  $(SLICE_NETLIST) tb/reset/frc_slice_reset_tb.sv,$(RESET_BUILD)/slice_netlist.log)

reset-x-top-netlist: $(TOP_NETLIST) $(CELL_MODELS)
	$(call simulate_netlist,peel_frc_reset_tb,$(SLICE_RTL_FILES) $(TOP_MACRO_MODELS) $(CELL_MODELS) \
	  $(TOP_NETLIST) tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/top_netlist.log)

reset-x-netlists: $(SLICE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	$(call simulate_netlist,peel_frc_reset_tb,rtl/frc_pkg.sv $(TOP_MACRO_MODELS) $(CELL_MODELS) \
	  $(SLICE_NETLIST) $(TOP_NETLIST) tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/netlists.log)

# RELEASE 1.1 RUNS
# The counter clear changes only the top's registers, and release 1.0's reset bench applies to it
# unchanged. The synthesized top runs with the slice's synthesized netlist.
ECO_SLICE_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL_FILES))
ECO_TOP_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL_FILES))
ECO_MACRO_MODELS = $(patsubst models/%,$(ECO_SRC)/models/%,$(TOP_MACRO_MODELS))

reset-x-eco: $(ECO_SRC)/applied.txt
	$(call simulate,peel_frc_reset_tb,$(ECO_SLICE_RTL_FILES) $(ECO_TOP_RTL_FILES) $(ECO_MACRO_MODELS) \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/eco_rtl.log)

reset-x-eco-netlist: $(ECO_SRC)/applied.txt $(SLICE_NETLIST) $(ECO_NETLIST) $(CELL_MODELS)
	$(call simulate_netlist,peel_frc_reset_tb,$(ECO_SRC)/rtl/frc_pkg.sv $(ECO_MACRO_MODELS) $(CELL_MODELS) \
	  $(SLICE_NETLIST) $(ECO_NETLIST) tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/eco_netlists.log)

# ROUTED RUNS
# The routed netlists are read as they stand and never rebuilt. They hold scan flops, clock-tree
# buffers and hold cells; both benches tie scan_en and test_mode to 0, so the flops take D.
RESET_SLICE_ROUTED ?= $(SLICE_BUILD)/final.v
RESET_TOP_ROUTED ?= $(TOP_FINAL)/final.v

reset-x-slice-routed: $(CELL_MODELS)
	$(call simulate_netlist,frc_slice_reset_tb,rtl/frc_pkg.sv $(SLICE_MACRO_MODELS) $(CELL_MODELS) \
	  $(RESET_SLICE_ROUTED) tb/reset/frc_slice_reset_tb.sv,$(RESET_BUILD)/slice_routed.log)

reset-x-top-routed: $(CELL_MODELS)
	$(call simulate_netlist,peel_frc_reset_tb,rtl/frc_pkg.sv $(TOP_MACRO_MODELS) $(CELL_MODELS) \
	  $(RESET_SLICE_ROUTED) $(RESET_TOP_ROUTED) tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/top_routed.log)

# CI runs the front end alone, since it builds no routed netlist.
reset-x-front-end: reset-x-slice reset-x-top reset-x-slice-netlist reset-x-top-netlist reset-x-netlists \
                   reset-x-eco reset-x-eco-netlist
reset-x-routed: reset-x-slice-routed reset-x-top-routed
reset-x: reset-x-front-end reset-x-routed

# SELF-TEST
# Each bench must fail on an RTL copy in which one control register has lost its reset: the slice's
# P0 valid flop, and the top's tile-state initialisation done flag. A broken copy that does not
# differ by exactly that line, or a failure for any other reason than an unknown control output,
# fails the self-test.
RESET_BROKEN := $(RESET_BUILD)/broken

reset-x-selftest:
	mkdir -p $(RESET_BROKEN)
	sed "/p0_valid <= 1'b0;/d" rtl/frc_slice.sv > $(RESET_BROKEN)/frc_slice.sv
	test "$$(diff rtl/frc_slice.sv $(RESET_BROKEN)/frc_slice.sv | grep -c '^[<>]')" = 1
	sed "/init_done <= 1'b0;/d" rtl/frc_tile_state.sv > $(RESET_BROKEN)/frc_tile_state.sv
	test "$$(diff rtl/frc_tile_state.sv $(RESET_BROKEN)/frc_tile_state.sv | grep -c '^[<>]')" = 1
	$(call simulate_broken,frc_slice_reset_tb,$(filter-out rtl/frc_slice.sv,$(SLICE_RTL_FILES)) \
	  $(RESET_BROKEN)/frc_slice.sv $(SLICE_MACRO_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/reset/frc_slice_reset_tb.sv,$(RESET_BUILD)/selftest_slice.log)
	grep -m1 'BENCH FAIL control output' $(RESET_BUILD)/selftest_slice.log
	$(call simulate_broken,peel_frc_reset_tb,$(SLICE_RTL_FILES) $(filter-out rtl/frc_tile_state.sv,$(TOP_RTL_FILES)) \
	  $(RESET_BROKEN)/frc_tile_state.sv $(TOP_MACRO_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/reset/peel_frc_reset_tb.sv,$(RESET_BUILD)/selftest_top.log)
	grep -m1 'BENCH FAIL control output' $(RESET_BUILD)/selftest_top.log
