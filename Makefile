# Matrix engine build

TOP := mxe
MATRIX_COUNT ?= 6
CLOCK_PORTS := clk ring_clk

BUILD := build
$(shell mkdir -p $(BUILD))
# The equivalence checker needs the real path of the build folder
BUILD_REAL := $(realpath $(BUILD))

# Find the sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/mxe_pkg.sv $(filter-out rtl/mxe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Name the kit views
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram_256x128.lef

# Name the constraints
SYNTH_SDC := constraints/mxe_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

include tools/tools.mk

.PHONY: all synth equiv-synth equiv-place equiv-final floorplan place test check-cases signoff-function ci
all: synth

# Synthesize
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

synth: $(SYNTH_NETLIST)

# Rebuild when the matrix count changes
$(SYNTH_DIR)/matrix_count: FORCE
	@mkdir -p $(@D)
	@echo $(MATRIX_COUNT) | cmp -s - $@ || echo $(MATRIX_COUNT) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_DIR)/matrix_count
	$(call run_synthesis,$@,$(SYNTH_STAGES),$(SYNTH_DIR)/reports,$(SYNTH_DIR)/synth.log)

# Prove the synthesized netlist
equiv-synth: $(SYNTH_NETLIST)
	$(call run_equivalence,$(BUILD_REAL)/equiv/synth,$(SYNTH_NETLIST),$(SYNTH_STAGES),,)

# Floorplan and place
FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
# The flow names the netlist by its absolute path. The rule needs a recipe, because without one
# make keeps the file's time from before synthesis, and the layout stages then miss a new netlist.
ifneq ($(abspath $(SYNTH_NETLIST)),$(SYNTH_NETLIST))
$(FLOW_NETLIST): $(SYNTH_NETLIST)
	@true
endif

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place:
	@echo "$@: flow/flow.mk is missing"; exit 1
endif

# Hand-off views
include flow/views.mk

# Prove the netlist after global placement, with scan held off
PLACE_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
PLACE_NETLIST := $(BUILD)/equiv/place_netlist/$(TOP).v

equiv-place: place
	$(call write_layout_netlist,$(PLACE_DEF),$(PLACE_NETLIST))
	$(call run_equivalence,$(BUILD_REAL)/equiv/place,$(PLACE_NETLIST),$(SYNTH_STAGES),scan_out,scan_en=0)

# Prove the routed netlist, with scan held off
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST ?= $(BUILD)/equiv/final_netlist/$(TOP).v
EQUIV_FINAL_DIR ?= $(BUILD_REAL)/equiv/final
EQUIV_FINAL_STAGES ?= $(SYNTH_STAGES)

equiv-final: $(FINAL_DEF)
	$(call write_layout_netlist,$(FINAL_DEF),$(FINAL_NETLIST))
	$(call run_equivalence,$(EQUIV_FINAL_DIR),$(FINAL_NETLIST),$(EQUIV_FINAL_STAGES),scan_out,scan_en=0)

# Checks beyond sign-off
include scripts/checks.mk

# Check that the committed cases are the generator's
CASES_CHECK := $(BUILD)/cases_check

check-cases:
	@rm -rf $(CASES_CHECK)
	@python3 tests/gen_cases.py --matrix-count $(MATRIX_COUNT) --out $(CASES_CHECK)
	@for file in $(CASES_CHECK)/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "check-cases: tests/cases/$$(basename $$file) differs from the generator"; exit 1; }; \
	done
	@echo "check-cases: $$(ls $(CASES_CHECK)/*.hex | wc -l) files equal the generator's"

# Run the testbench, coverage and mutants under sign-off
signoff-function:
	$(SIGNOFF_EXE) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(TOOL_THREADS) --out $(BUILD)/signoff/function

# Test
test: check-cases signoff-function

# Run every CI step
ci:
	@scripts/ci_steps.sh

FORCE:
