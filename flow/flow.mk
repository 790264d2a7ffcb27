# Layout flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)

# Tools; the place and route executable is chosen in tools/
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= openroad
SIGNOFF_EXE ?= signoff
PYTHON ?= python3

# Inputs
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/mxe.v
FLOW_SDC ?= $(FLOW_ROOT)/constraints/mxe_flow.sdc

# Outputs
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mxe/base
FLOORPLAN_DATA := $(FLOW_WORK)/floorplan/mxe_floorplan.tcl
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE := $(FLOW_WORK)/mxe_placed.png
ROUTED_PICTURE := $(FLOW_WORK)/mxe_routed.png

# The platform overwrites DONT_USE_CELLS from the design settings, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDFH stays usable so that scan flops can be resized.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Four threads, so that runs repeat exactly on the shared machine
FLOW_THREADS := 4

export MXE_FLOORPLAN := $(FLOORPLAN_DATA)
export MXE_SDC_FILE := $(FLOW_SDC)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Hook scripts by stage; the shared ones count for every stage
FLOW_HOOKS := $(addprefix $(FLOW_DIR)/,config.mk common.tcl stage_setup.tcl)
FLOORPLAN_HOOKS := $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,outline.tcl pins.tcl scan_replace.tcl \
	macros.tcl keepout.tcl pdn.tcl floorplan_checks.tcl)
PLACE_HOOKS := $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,scan_stitch.tcl spares.tcl spares.csv scan_order.tcl \
	place_checks.tcl placed.tcl)
CTS_HOOKS := $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,cts_setup.tcl sram_clocks.tcl scan_order.tcl hold_classes.tcl \
	clock_keepout.tcl spare_clocks.tcl clock_balance.tcl post_cts.tcl)
ROUTE_HOOKS := $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,sram_clocks.tcl clock_balance.tcl global_routed.tcl detail_routed.tcl)
FINAL_HOOKS := $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,sram_clocks.tcl scan_order.tcl hold_classes.tcl final_checks.tcl banned_cells.txt)
FLOW_CONSTRAINTS := $(wildcard $(dir $(FLOW_SDC))*.sdc)

.PHONY: floorplan place cts route final gds layout picture picture-routed picture-corridor picture-spares spare-plan check-spare-plan \
	check-floorplan check-floorplan-case early signoff-struct signoff-timing signoff \
	kit-late eco signoff-eco

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/3_place.def

cts: $(FLOW_RESULTS)/4_cts.def

route: $(FLOW_RESULTS)/5_2_route.def

final: $(FLOW_RESULTS)/6_final.def

gds: $(FLOW_RESULTS)/6_final.gds

layout: gds picture-routed picture-corridor picture-spares

$(FLOORPLAN_DATA): $(FLOW_NETLIST) $(FLOW_DIR)/floorplan.py
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOW_NETLIST) --lef-dir $(PLATFORM_LEF) --output $@

# The netlist goes in as the flow's synthesis result; the SDC is sourced where it lies, beside the files it reads
$(FLOW_RESULTS)/2_floorplan.def: $(FLOORPLAN_DATA) $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(FLOORPLAN_HOOKS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.def $(PLACE_HOOKS)
	$(FLOW_MAKE) do-place

# Clock trees, with the SRAM clocks hung on the register tree and timing repaired
$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/3_place.def $(CTS_HOOKS)
	$(FLOW_MAKE) do-cts

# Global and detailed routing, then fill cells
$(FLOW_RESULTS)/5_2_route.def: $(FLOW_RESULTS)/4_cts.def $(ROUTE_HOOKS)
	$(FLOW_MAKE) do-route

# Extraction, final reports and the final DEF
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_2_route.def $(FINAL_HOOKS)
	$(FLOW_MAKE) do-finish

# GDS, merged with the cells' layouts
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

# Pictures of the placed and the routed layout
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef

picture: $(PICTURE)

picture-routed: $(ROUTED_PICTURE)

$(PICTURE): $(FLOW_RESULTS)/3_place.def $(FLOW_DIR)/picture.tcl
	MXE_LEFS="$(PICTURE_LEFS)" MXE_PICTURE_DEF=$< MXE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -exit $(FLOW_DIR)/picture.tcl

$(ROUTED_PICTURE): $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	MXE_LEFS="$(PICTURE_LEFS)" MXE_PICTURE_DEF=$< MXE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURE_EXE) -exit $(FLOW_DIR)/picture.tcl

# The corridor on its own layer, from the keep-out to the north edge
CORRIDOR_PICTURE := $(FLOW_WORK)/mxe_corridor.png

picture-corridor: $(CORRIDOR_PICTURE)

$(CORRIDOR_PICTURE): $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	MXE_LEFS="$(PICTURE_LEFS)" MXE_PICTURE_DEF=$< MXE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	MXE_PICTURE_AREA="60 75 115 179.28" MXE_PICTURE_LAYERS=M5 MXE_PICTURE_WIDTH=600 \
	$(PICTURE_EXE) -exit $(FLOW_DIR)/picture.tcl

# Spare cell plan from the floorplan data, and the committed plan held to it
SPARE_LEFS := $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
SPARE_PLAN_CHECK := $(FLOW_WORK)/spares.csv

spare-plan: $(FLOORPLAN_DATA)
	$(PYTHON) $(FLOW_ROOT)/scripts/spare_plan.py --floorplan $< --lef $(SPARE_LEFS) --output $(FLOW_DIR)/spares.csv

check-spare-plan: $(FLOORPLAN_DATA)
	$(PYTHON) $(FLOW_ROOT)/scripts/spare_plan.py --floorplan $< --lef $(SPARE_LEFS) --output $(SPARE_PLAN_CHECK)
	@cmp -s $(SPARE_PLAN_CHECK) $(FLOW_DIR)/spares.csv || \
		{ echo "check-spare-plan: FAIL, flow/spares.csv differs from the generator's plan"; exit 1; }
	@echo "check-spare-plan: PASS, flow/spares.csv is the generator's plan"

# The spare cells and the revision register's tie cells in the routed layout
SPARES_PICTURE := $(FLOW_WORK)/mxe_spares.png
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

picture-spares: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(FLOW_RESULTS)/6_final.def $(FLOORPLAN_DATA) $(FLOW_ROOT)/scripts/spare_picture.py
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/spare_picture.py $< --output $@ \
		--keepout $$(sed -n 's/^set ::mxe_keepout {\(.*\)}/\1/p' $(FLOORPLAN_DATA)) \
		--lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $< \
		--config $(FLOW_DIR)/config.mk --chains $(FLOW_RESULTS)/scan_chains.txt --lef-dir $(PLATFORM_LEF)

# The check must reject a floorplan that breaks its rules, each rule for its own fault
FLOORPLAN_CASE := $(FLOW_ROOT)/tests/cases/floorplan_bad
FLOORPLAN_CASE_LOG := $(FLOW_WORK)/check_floorplan_case.log

check-floorplan-case:
	@echo "check-floorplan-case: running the check on $(FLOORPLAN_CASE), which must fail"
	@test -f $(FLOORPLAN_CASE)/expected_failures.txt || \
		{ echo "check-floorplan-case: FAIL, $(FLOORPLAN_CASE)/expected_failures.txt is missing"; exit 1; }
	@mkdir -p $(FLOW_WORK)
	@status=0; $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
		--floorplan $(FLOORPLAN_CASE)/mxe.def --placed $(FLOORPLAN_CASE)/mxe.def \
		--config $(FLOORPLAN_CASE)/config.mk --chains $(FLOORPLAN_CASE)/scan_chains.txt \
		--lef-dir $(PLATFORM_LEF) > $(FLOORPLAN_CASE_LOG) || status=$$?; \
	cat $(FLOORPLAN_CASE_LOG); \
	if [ $$status -ne 1 ]; then echo "check-floorplan-case: FAIL, exit status $$status, not 1"; exit 1; fi; \
	missed=0; \
	while read -r name; do \
		grep -q "^check_floorplan: $$name: FAIL" $(FLOORPLAN_CASE_LOG) || \
			{ echo "check-floorplan-case: FAIL, '$$name' passed the bad floorplan"; missed=1; }; \
	done < $(FLOORPLAN_CASE)/expected_failures.txt; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "check-floorplan-case: PASS, every rule rejected the bad floorplan"

# Constraints and taps on the placed design
early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF_EXE) run $(FLOW_ROOT)/signoff/mxe.toml --early $<

# Sign-off of the layout: structure and crossings, timing alone, then the release's sign-off, make signoff, with
# every check, the ECO's, and the views of both
SIGNOFF_OUT := $(FLOW_ROOT)/build/signoff

# Sign-off's threads do not change the layout, so its full runs take more than the flow's four
SIGNOFF_THREADS ?= 6

signoff-struct: $(FLOW_RESULTS)/6_final.def
	$(SIGNOFF_EXE) run $(FLOW_ROOT)/signoff/mxe.toml --only crossings,structure -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/struct

signoff-timing: $(FLOW_RESULTS)/6_final.def
	$(SIGNOFF_EXE) run $(FLOW_ROOT)/signoff/mxe.toml --only slack,electrical -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/timing

signoff: $(FLOW_RESULTS)/6_final.gds
	$(SIGNOFF_EXE) run $(FLOW_ROOT)/signoff/mxe.toml -j $(SIGNOFF_THREADS); \
	status=$$?; \
	$(MAKE) checks check-xprop-routed equiv-final SCAN_DEF=$(FLOW_RESULTS)/6_final.def || exit 1; \
	window=0; $(MAKE) clock-tree check-sram-window || window=1; \
	$(MAKE) signoff-eco || exit 1; \
	$(MAKE) views views-eco || exit 1; \
	if [ $$window -ne 0 ]; then echo "signoff: FAIL, the SRAM clock window is missed, see check-sram-window"; exit 1; fi; \
	exit $$status

# Late kit release, written from the installed kit outside the repository
KIT_LATE := $(FLOW_ROOT)/build/kit_late
KIT_LATE_LIB := $(KIT_LATE)/lib
KIT_LATE_DIGEST := $(KIT_LATE).digest
BANNED_CELLS := $(FLOW_DIR)/banned_cells.txt
LATE_KIT = $(PYTHON) $(FLOW_ROOT)/scripts/late_kit.py --kit $(FLOW_HOME)/platforms/asap7 --banned $(BANNED_CELLS)

export MXE_BANNED_CELLS := $(BANNED_CELLS)

kit-late: $(KIT_LATE)/setRC.tcl

# Digest the kit files, the list and the scripts on every call. The digest is rewritten only
# when a file's content differs, so a touched or copied kit does not rebuild.
$(KIT_LATE_DIGEST): FORCE
	@$(LATE_KIT) --digest $@

$(KIT_LATE)/setRC.tcl: $(KIT_LATE_DIGEST)
	$(LATE_KIT) $(KIT_LATE)

# Kit update ECO on the first close's routed database, as flow variant eco
ECO_VARIANT := eco
ECO_WORK := $(FLOW_ROOT)/build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/mxe/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_WORK)/reports/asap7/mxe/$(ECO_VARIANT)
ECO_LOGS := $(ECO_WORK)/logs/asap7/mxe/$(ECO_VARIANT)
ECO_NETLIST := $(ECO_WORK)/synth/mxe.v

# Late Liberty of a corner (SS, TT or FF) in every Vt, with the SRAMs
eco_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LATE_LIB)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram_256x128.lib)

ECO_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The report and GDS steps of the flow read the late Liberty, rules and layer values
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	LIB_DIR=$(KIT_LATE_LIB) RCX_RULES=$(KIT_LATE)/rcx_patterns.rules \
	LAYER_PARASITICS_FILE=$(FLOW_DIR)/eco_layers.tcl

export MXE_KIT_LATE := $(KIT_LATE)

eco: $(ECO_RESULTS)/6_final.gds

# Swaps, repair, placement of the changed cells, routing and fill, and the synthesized
# netlist with the same swaps
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.def $(FLOW_NETLIST) $(KIT_LATE)/setRC.tcl \
		$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_layers.tcl $(FLOW_CONSTRAINTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: log in $(ECO_LOGS)/6_0_eco.log"
	@MXE_ECO_START=$(FLOW_RESULTS)/6_final.odb MXE_ECO_RESULTS=$(ECO_RESULTS) MXE_ECO_REPORTS=$(ECO_REPORTS) \
	MXE_ECO_SYNTH=$(FLOW_NETLIST) MXE_ECO_SYNTH_OUT=$(ECO_NETLIST) \
	MXE_ECO_SLOW_LIBS="$(call eco_libs,SS)" MXE_ECO_FAST_LIBS="$(call eco_libs,FF)" \
	MXE_ECO_DONT_USE="$(FLOW_DONT_USE)" MXE_ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	$(PNR_EXE) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1; \
	status=$$?; grep -E '^eco( check)?:' $(ECO_LOGS)/6_0_eco.log; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; fi
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Extraction, final reports and the final DEF
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_HOOKS)
	$(ECO_FLOW_MAKE) do-6_report

# GDS, merged with the cells' layouts
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds

# Sign-off of the ECO, with the checks that sign-off does not make
signoff-eco: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF_EXE) run $(FLOW_ROOT)/signoff/mxe_eco.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/eco; \
	status=$$?; \
	$(MAKE) check-eco || exit 1; \
	$(MAKE) clock-tree check-sram-window CLOCK_RESULTS=$(ECO_RESULTS) CLOCK_OUT=$(BUILD)/checks/clock_tree_eco \
	  VIEW_LIB_DIR=$(KIT_LATE_LIB) SRAM_WINDOW_DIR=$(BUILD)/checks/clock_tree_eco || status=1; \
	exit $$status
