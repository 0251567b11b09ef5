# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

TOOL_THREADS ?= 4
LAYOUT_THREADS ?= $(TOOL_THREADS)
SYNTH_VT ?= RVT LVT SLVT
SYNTH_EFFORT ?= medium

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES)
# Writes OUT_DIR/synth.v, its reports and the stages that guide the equivalence check.
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_VIEW=$(VIEW_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_TOOL) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(2)/synth.log | tail -1
endef

# Settings that only laypnr takes, sourced by the stage scripts at named points.
# The crosstalk extraction's hook is sourced by no layout stage, so it stays out of their content stamps.
LAYOUT_HOOK_FILES := $(filter-out tools/hooks/coupling_extract.tcl,$(wildcard tools/hooks/*.tcl))

# $(call layout,SCRIPT,LOG[,VARIABLES])
# Runs one stage script of the layout flow with VARIABLES in its environment; the script reads
# and writes its own databases.
define layout
	mkdir -p $(dir $(2))
	LAYOUT_HOOKS=tools/hooks $(3) $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
endef

# $(call equivalence,TOP,NETLIST,STAGES,DIR,SOURCES)
# Proves a netlist of the flow equal to the RTL with the job eqcheck/TOP.yaml: scan held off, the
# scan outputs taken off both sides, registers free from a reset of four cycles. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/.
define equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(1) $$(sed 's/^/--lib /' $(VIEW_DIR)/libs_SS.txt) --remove-port scan_out \
	  -o $(4)/in/ref.v $(5) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_port.tcl $(2) $(4)/in/net.v scan_out
	cp -r $(3) $(4)/in/stages
	sed -e "s|@LIBS@|$$(sed "s/.*/'&'/" $(VIEW_DIR)/libs_SS.txt | paste -sd, -)|" tools/eqcheck/$(1).yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; exit $$status
endef

# $(call simulate,TOP,FILES,LOG)
# Compiles and runs a testbench in four states; the testbench ends with BENCH PASS or fails the run.
define simulate
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim $(2) --top $(1) --seed 1 > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3) | grep -x 'BENCH PASS'
endef

# $(call simulate_netlist,TOP,FILES,LOG)
# As simulate, for a netlist on the library's cell models with their timing blocks left out; the
# netlist's registers start unknown.
define simulate_netlist
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim -nospecify $(2) --top $(1) --seed 1 > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3) | grep -x 'BENCH PASS'
endef

# $(call simulate_broken,TOP,FILES,LOG)
# Runs a testbench on a deliberately broken design and fails if the testbench passes; the caller
# checks from LOG that it failed for the intended reason.
define simulate_broken
	mkdir -p $(dir $(3))
	if $(SIM_TOOL) sim $(2) --top $(1) --seed 1 > $(3) 2>&1 && tail -1 $(3) | grep -qx 'BENCH PASS'; then \
	  echo "$(1) passed on a broken design: $(3)"; exit 1; fi
endef

# $(call simulate_chains,TOP,FILES,LOG)
# Runs a shift testbench on a routed netlist with the cells' timing blocks left out, on one thread
# and for at most SIM_TIMEOUT seconds. The simulator reports the cell models' warnings after the
# testbench ends, so BENCH PASS is sought anywhere in LOG rather than on its last line.
SIM_TIMEOUT ?= 1800
define simulate_chains
	mkdir -p $(dir $(3))
	timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -nospecify --threads 1 --build-threads 2 $(2) --top $(1) --seed 1 \
	  > $(3) 2>&1 || { grep -v 'warning' $(3) | tail -40; exit 1; }
	grep -qx 'BENCH PASS' $(3) || { grep -v 'warning' $(3) | tail -40; exit 1; }
endef

# $(call layout_status,SCRIPT,LOG[,VARIABLES])
# As layout, for a check whose verdict is read from its log: the exit status is written as the
# log's last line and never stops make.
define layout_status
	mkdir -p $(dir $(2))
	LAYOUT_HOOKS=tools/hooks $(3) $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1; \
	  echo "exit status $$?" >> $(2)
endef
