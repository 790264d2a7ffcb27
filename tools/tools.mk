# Tool commands and recipes

SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
PNR_TOOL_EXE := laypnr

# Pin the thread count so that runs repeat
TOOL_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 1800

SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_NETLIST_SCRIPT := tools/layout_netlist.tcl
EQUIV_JOB := tools/eqcheck/job.py
EQUIV_STRIP := tools/eqcheck/strip_ports.py

# Run synthesis
# $(1) netlist, $(2) stage folder, $(3) report folder, $(4) log
define run_synthesis
	@mkdir -p $(dir $(1)) $(3)
	@echo "synth: $(TOP) MATRIX_COUNT=$(MATRIX_COUNT) -> $(1)"
	@SYNTH_TOP=$(TOP) MATRIX_COUNT=$(MATRIX_COUNT) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_NETLIST=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(4)
endef

# Run the equivalence check
# The checker refuses paths through links and inputs in its own folder, so each job runs
# in the real folder $(1), with its inputs in $(1)/in.
# $(1) job folder, $(2) netlist, $(3) stage folder or empty, $(4) ports the netlist adds,
# $(5) constants as name=value
define run_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equiv: reference of $(TOP) MATRIX_COUNT=$(MATRIX_COUNT)"
	@$(SYNTH_TOOL) ref --top $(TOP) -G MATRIX_COUNT=$(MATRIX_COUNT) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(4)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@python3 $(EQUIV_STRIP) $(2) $(1)/in/net.v $(4)
	@$(if $(3),cp -rL $(3) $(1)/in/stages)
	@python3 $(EQUIV_JOB) --top $(TOP) --golden in/ref.v --candidate in/net.v --boxes in/ref.v.boxes \
	  --libs $(SLOW_LIBS) $(MACRO_LIBS) --clocks $(CLOCK_PORTS) \
	  $(if $(3),--hints in/stages) $(if $(5),--constants $(5)) \
	  --threads $(TOOL_THREADS) --wall $(EQUIV_WALL_SECONDS) --out $(1)/job.yaml
	@echo "equiv: running in $(1)"
	@cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 run.log; echo "equiv: exit $$status"; exit $$status
endef

# Write the netlist of a placed layout for the equivalence check
# $(1) DEF, $(2) netlist
define write_layout_netlist
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "equiv: $(1) is missing"; exit 1; }
	@NETLIST_LEFS="$(LAYOUT_LEFS)" NETLIST_DEF=$(1) NETLIST_OUT=$(2) \
	  $(PNR_TOOL_EXE) -no_splash -exit -threads $(TOOL_THREADS) $(LAYOUT_NETLIST_SCRIPT) > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
endef

# Run a simulation
# $(1) sources, or -f and a file list, $(2) bench top, $(3) seed, $(4) plusargs and other words
define run_simulation
	$(SIM_TOOL) sim $(1) --top $(2) --seed $(3) $(4)
endef

# Run the layout flow on laypnr
# OpenROAD-flow-scripts runs every step on laypnr, which takes OpenROAD's commands.
PNR_EXE := $(shell command -v $(PNR_TOOL_EXE))
export OPENROAD_EXE := $(PNR_EXE)

# Tcl files under tools/ with laypnr's own commands; the flow's hooks source each one
export LAYOUT_TOOL_HOOKS ?= $(abspath tools/cts_skew.tcl)

# Check simulations

# A check simulation that runs longer than this fails
CHECK_SIM_SECONDS ?= 600
CHECK_SIM_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# Start the design's flops in two states, from random values drawn with seed $(1)
SIM_RANDOM_STATE_OPTIONS = --two-state=random:$(1) --two-state-module $(TOP)

# Run a check bench in four states from X, with the cell models untimed
# $(1) sources, $(2) bench top, $(3) include folder or empty, $(4) defines as NAME=VALUE,
# $(5) plusargs, $(6) log
define run_check_simulation
	@echo "sim: $(2), log in $(6)"
	@timeout $(CHECK_SIM_SECONDS) $(call run_simulation,$(1),$(2),1,$(CHECK_SIM_OPTIONS) $(if $(3),+incdir+$(3)) $(addprefix -D ,$(4)) $(5)) \
	  > $(6) 2>&1; status=$$?; tail -2 $(6); if [ $$status -ne 0 ]; then echo "sim: exit $$status, see $(6)"; exit 1; fi
endef
