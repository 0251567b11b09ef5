# RELEASE 1.1 TESTBENCHES
ECO_TB_BUILD ?= build/eco_tb
ECO_MUTANTS := $(ECO_TB_BUILD)/mutants

ECO_CORE_REGS_FILES := $(ECO_SRC)/rtl/frc_pkg.sv $(ECO_SRC)/rtl/frc_sync2.sv $(ECO_SRC)/rtl/frc_core_regs.sv \
                       $(ECO_SRC)/tb/unit/frc_core_regs_tb.sv
ECO_BENCH_FILES := $(ECO_SRC)/rtl/frc_pkg.sv \
                   $(addprefix $(ECO_SRC)/tb/,frc_tb_pkg.sv frc_ref_model.sv frc_l2_model.sv frc_export_bfm.sv) \
                   $(filter-out %/frc_pkg.sv,$(ECO_RTL_SOURCES)) $(addprefix $(ECO_SRC)/,$(filter models/%,$(ECO_COPIED))) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(ECO_SRC)/tb/frc_apb_bfm.sv $(ECO_SRC)/tb/peel_frc_tb.sv

.PHONY: eco-unit eco-mutant-selftest

eco-unit: $(ECO_SRC)/applied.txt
	$(call simulate,frc_core_regs_tb,$(ECO_CORE_REGS_FILES),$(ECO_TB_BUILD)/unit/core_regs.log)

# MUTANT SELF-TEST
# Each mutant is a copy of the patched sources in which a sed changes exactly one line of the counter
# clear's logic. The benches named for it must fail on it, and fail by their own verdict: a copy that
# does not compile would fail too, so the log must hold BENCH FAIL. The top-level runs are first seen
# to pass on the patched sources themselves. A kept expansion sum is left to the unit bench, because
# the slices signal expansions in steps of two cycles, so at the ports that mutant only moves the cut.
MUTANT_IGNORES_BIT0 := s/^\( *\)request_wdata\[0\];/\11'b1;/
MUTANT_ON_READ := s/access \&\& request_write \&\& (request_index == INDEX_COUNTER_CLEAR)/access \&\& (request_index == INDEX_COUNTER_CLEAR)/
MUTANT_EVENT_SUM_KEPT := /end else if (counter_clear) begin/,/end else begin/{/event_sum <= '0;/d}
MUTANT_EXPAND_SUM_KEPT := /end else if (counter_clear) begin/,/end else begin/{/expand_sum <= '0;/d}
MUTANT_COUNTER_KEPT := /end else if (counter_clear) begin/,/end else begin/{/counter <= '0;/d}
MUTANT_DECODE_028 := s/INDEX_LAST = 4'd11;/INDEX_LAST = 4'd10;/

# $(call eco_mutant,NAME,FILE,SED)
define eco_mutant
	rm -rf $(ECO_MUTANTS)/$(1)
	mkdir -p $(ECO_MUTANTS)
	cp -r $(ECO_SRC) $(ECO_MUTANTS)/$(1)
	sed -e "$(3)" $(ECO_SRC)/rtl/$(2) > $(ECO_MUTANTS)/$(1)/rtl/$(2)
	test "$$(diff $(ECO_SRC)/rtl/$(2) $(ECO_MUTANTS)/$(1)/rtl/$(2) | grep -c '^<')" = 1
	test "$$(diff $(ECO_SRC)/rtl/$(2) $(ECO_MUTANTS)/$(1)/rtl/$(2) | grep -c '^>')" -le 1
endef

# $(call eco_unit_kills,NAME)
define eco_unit_kills
	$(call simulate_broken,frc_core_regs_tb,$(subst $(ECO_SRC)/,$(ECO_MUTANTS)/$(1)/,$(ECO_CORE_REGS_FILES)),$(ECO_MUTANTS)/$(1)/unit.log)
	grep -m1 'BENCH FAIL' $(ECO_MUTANTS)/$(1)/unit.log
endef

# $(call eco_run_kills,NAME,TEST)
define eco_run_kills
	$(call simulate_broken,peel_frc_tb,$(subst $(ECO_SRC)/,$(ECO_MUTANTS)/$(1)/,$(ECO_BENCH_FILES)) +test=$(2),$(ECO_MUTANTS)/$(1)/$(2).log)
	grep -m1 'BENCH FAIL' $(ECO_MUTANTS)/$(1)/$(2).log
endef

eco-mutant-selftest: eco-unit
	$(call simulate,peel_frc_tb,$(ECO_BENCH_FILES) +test=counter_clear,$(ECO_MUTANTS)/counter_clear.log)
	$(call simulate,peel_frc_tb,$(ECO_BENCH_FILES) +test=clear_sweep,$(ECO_MUTANTS)/clear_sweep.log)
	$(call eco_mutant,ignores_bit0,frc_core_regs.sv,$(MUTANT_IGNORES_BIT0))
	$(call eco_unit_kills,ignores_bit0)
	$(call eco_run_kills,ignores_bit0,counter_clear)
	$(call eco_mutant,on_read,frc_core_regs.sv,$(MUTANT_ON_READ))
	$(call eco_unit_kills,on_read)
	$(call eco_run_kills,on_read,counter_clear)
	$(call eco_mutant,event_sum_kept,frc_core_regs.sv,$(MUTANT_EVENT_SUM_KEPT))
	$(call eco_unit_kills,event_sum_kept)
	$(call eco_run_kills,event_sum_kept,clear_sweep)
	$(call eco_mutant,expand_sum_kept,frc_core_regs.sv,$(MUTANT_EXPAND_SUM_KEPT))
	$(call eco_unit_kills,expand_sum_kept)
	$(call eco_mutant,counter_kept,frc_core_regs.sv,$(MUTANT_COUNTER_KEPT))
	$(call eco_unit_kills,counter_kept)
	$(call eco_run_kills,counter_kept,counter_clear)
	$(call eco_mutant,decode_028,frc_apb_regs.sv,$(MUTANT_DECODE_028))
	$(call eco_run_kills,decode_028,counter_clear)
	$(call eco_run_kills,decode_028,apb)
