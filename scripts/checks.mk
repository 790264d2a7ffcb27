# Checks beyond sign-off

CHECKS_DIR ?= $(BUILD)/checks
CHECK_LAYOUT ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(BUILD)/flow/results/asap7/$(TOP)/base)
PYTHON ?= python3

# Kit cell models in every Vt, with the project's own models in place of the kit's
KIT_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
KIT_MODELS := $(CHECKS_DIR)/kit_cells.v

# Latest placed or routed layout
LAYOUT_DEFS = $(wildcard $(addprefix $(CHECK_LAYOUT)/,3_place.def 4_cts.def 5_route.def 6_final.def))
LATEST_DEF = $(lastword $(LAYOUT_DEFS))

.PHONY: checks checks-case check-scan check-scan-case check-xprop check-xprop-case \
	check-slvt check-slvt-case count-banned count-banned-case \
	check-eco check-eco-banned check-eco-changes check-eco-changes-case check-keepout check-eco-keepout \
	check-sram-window check-sram-window-case

checks: check-scan check-xprop check-slvt count-banned check-keepout check-spares check-spare-plan
checks-case: check-scan-case check-xprop-case check-slvt-case count-banned-case check-eco-changes-case \
	check-sram-window-case check-spares-case check-power-case

$(KIT_MODELS): scripts/kit_models.py $(BENCH_MODELS)
	@$(PYTHON) scripts/kit_models.py --kit-dir $(KIT_VERILOG_DIR) --skip-from $(BENCH_MODELS) --output $@

# Require a file that these checks read but never build
# $(1) target, $(2) file, $(3) what makes it
define require_file
	@test -f $(2) || { echo "$(1): FAIL, $(2) is missing; $(3) first"; exit 1; }
endef

# Run a check on a bad input and require exit 1, a failure for each expected fault and no other failure
# $(1) target, $(2) command, $(3) log, $(4) file of expected faults, one a line
define expect_failure
	@echo "$(1): running the check on a bad input, which must fail"
	@test -s $(4) || { echo "$(1): FAIL, $(4) is missing or empty"; exit 1; }
	@status=0; $(2) > $(3) 2>&1 || status=$$?; cat $(3); \
	if [ $$status -ne 1 ]; then echo "$(1): FAIL, exit status $$status, not 1"; exit 1; fi; \
	missed=0; \
	while read -r fault; do \
	  grep ': FAIL,' $(3) | grep -qF "$$fault" || { echo "$(1): FAIL, '$$fault' was not reported"; missed=1; }; \
	done < $(4); \
	reported=$$(grep -c ': FAIL,' $(3)); expected=$$(grep -c . $(4)); \
	if [ $$reported -ne $$expected ]; then echo "$(1): FAIL, $$reported faults reported, $$expected expected"; missed=1; fi; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "$(1): PASS, the check failed with exactly the faults listed in $(4) ($$expected)"
endef

# Scan shift through every chain of the placed netlist, and each chain traced against the order list
SCAN_DEF ?= $(CHECK_LAYOUT)/3_place.def
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
# The placed netlist has the stitched order, and the layout after the clock tree the reordered one
SCAN_ORDER ?= $(CHECK_LAYOUT)/$(if $(filter %/3_place.def,$(SCAN_DEF)),3_scan_order.txt,scan_order.txt)
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CASE := tests/cases/scan_bad
SCAN_CASE_DIR := $(CHECKS_DIR)/scan_case
SCAN_ORDER_CASE := tests/cases/scan_order_bad
SCAN_ORDER_CASE_DIR := $(CHECKS_DIR)/scan_order_case

# $(1) netlist, $(2) chain list, $(3) work folder
define shift_chains
	@$(PYTHON) scripts/check_scan.py prepare --netlist $(1) --chains $(2) --out $(3)
	$(call run_check_simulation,$(1) $(KIT_MODELS) $(BENCH_MODELS) scripts/scan_tb.sv,mxe_scan_tb,$(3),,+stimulus=$(3)/stimulus.txt +response=$(3)/response.txt,$(3)/simulation.log)
endef

# Trace the order even when the shift fails, since it shows where a chain breaks
check-scan: $(KIT_MODELS)
	$(call require_file,$@,$(SCAN_DEF),run the layout through placement)
	$(call require_file,$@,$(SCAN_CHAINS),run the layout through placement)
	$(call require_file,$@,$(SCAN_ORDER),run the layout through placement)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call write_layout_netlist,$(SCAN_DEF),$(SCAN_DIR)/$(TOP).v)
	$(call shift_chains,$(SCAN_DIR)/$(TOP).v,$(SCAN_CHAINS),$(SCAN_DIR))
	@status=0; \
	$(PYTHON) scripts/check_scan.py analyse --netlist $(SCAN_DIR)/$(TOP).v --chains $(SCAN_CHAINS) --out $(SCAN_DIR) || status=1; \
	$(PYTHON) scripts/check_scan.py order --netlist $(SCAN_DIR)/$(TOP).v --chains $(SCAN_CHAINS) --order $(SCAN_ORDER) || status=1; \
	exit $$status

# The order case must be its generator's and must shift cleanly, so that only the trace finds its swap
check-scan-case: $(KIT_MODELS)
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	$(call shift_chains,$(SCAN_CASE)/mxe.v,$(SCAN_CASE)/scan_chains.txt,$(SCAN_CASE_DIR))
	$(call expect_failure,$@,$(PYTHON) scripts/check_scan.py analyse --netlist $(SCAN_CASE)/mxe.v --chains $(SCAN_CASE)/scan_chains.txt --out $(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/check.log,$(SCAN_CASE)/expected_failures.txt)
	@rm -rf $(SCAN_ORDER_CASE_DIR) && mkdir -p $(SCAN_ORDER_CASE_DIR)
	@$(PYTHON) $(SCAN_ORDER_CASE)/make_case.py --out $(SCAN_ORDER_CASE_DIR)/generated > /dev/null
	@for file in mxe.v scan_chains.txt scan_order.txt; do \
	  cmp -s $(SCAN_ORDER_CASE_DIR)/generated/$$file $(SCAN_ORDER_CASE)/$$file || { echo "$@: FAIL, $(SCAN_ORDER_CASE)/$$file differs from its generator"; exit 1; }; \
	done
	$(call shift_chains,$(SCAN_ORDER_CASE)/mxe.v,$(SCAN_ORDER_CASE)/scan_chains.txt,$(SCAN_ORDER_CASE_DIR))
	@$(PYTHON) scripts/check_scan.py analyse --netlist $(SCAN_ORDER_CASE)/mxe.v --chains $(SCAN_ORDER_CASE)/scan_chains.txt --out $(SCAN_ORDER_CASE_DIR)
	$(call expect_failure,$@,$(PYTHON) scripts/check_scan.py order --netlist $(SCAN_ORDER_CASE)/mxe.v --chains $(SCAN_ORDER_CASE)/scan_chains.txt --order $(SCAN_ORDER_CASE)/scan_order.txt,$(SCAN_ORDER_CASE_DIR)/check.log,$(SCAN_ORDER_CASE)/expected_failures.txt)

# Ports and every flop after functional and scan-mode resets, from X and from random flop states, on the
# RTL and the synthesized netlist, and on the routed netlist with check-xprop-routed
XPROP_BENCH := scripts/xprop_tb.sv
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_CASE := tests/cases/xprop_bad
XPROP_CASE_DIR := $(CHECKS_DIR)/xprop_case
XPROP_STARTS := x random:1 random:2
XPROP_ROUTED_DEF ?= $(CHECK_LAYOUT)/6_final.def

.PHONY: check-xprop-routed

# A line break, so that each run below becomes a recipe line of its own
define xprop_newline


endef

# Response files of the runs
# $(1) work folder, $(2) start states
xprop_responses = $(foreach start,$(2),$(foreach mode,functional scan,$(1)/run_$(mode)_$(subst :,_,$(start)).txt))

# Run the bench in both modes from each start state
# $(1) sources, $(2) work folder, $(3) start states, $(4) defines, $(5) include folder or empty
define xprop_runs
$(foreach start,$(3),$(foreach mode,functional scan,$(call run_check_simulation,$(1),mxe_xprop_tb,$(5),$(4),+scan_mode=$(if $(filter scan,$(mode)),1,0) +start=$(start) +response=$(2)/run_$(mode)_$(subst :,_,$(start)).txt,$(2)/run_$(mode)_$(subst :,_,$(start)).log)$(xprop_newline)))
endef

# List the flops of a netlist and run the bench on it
# $(1) netlist, $(2) work folder, $(3) start states
define xprop_netlist_runs
	@$(PYTHON) scripts/xprop_flops.py $(1) --out $(2)
	$(call xprop_runs,$(1) $(KIT_MODELS) $(BENCH_MODELS) $(XPROP_BENCH),$(2),$(3),XPROP_FLOPS,$(2))
endef

# Copy the RTL and apply a case's patch, so that a patch that no longer applies fails the target
# $(1) target, $(2) patch, $(3) folder
define xprop_patch
	@mkdir -p $(3) && cp --parents $(RTL_FILES) $(3)/
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(3) < $(2) || \
	  { echo "$(1): FAIL, $(2) no longer applies to the RTL"; exit 1; }
endef

check-xprop: $(KIT_MODELS)
	$(call require_file,$@,$(SYNTH_NETLIST),run synthesis)
	@rm -rf $(XPROP_DIR)/rtl $(XPROP_DIR)/synth && mkdir -p $(XPROP_DIR)/rtl $(XPROP_DIR)/synth
	$(call xprop_runs,$(RTL_FILES) $(BENCH_MODELS) $(XPROP_BENCH),$(XPROP_DIR)/rtl,x,MXE_MATRIX_COUNT=$(MATRIX_COUNT),)
	@$(PYTHON) scripts/check_xprop.py $(call xprop_responses,$(XPROP_DIR)/rtl,x) --label "RTL at MATRIX_COUNT=$(MATRIX_COUNT)"
	$(call xprop_netlist_runs,$(SYNTH_NETLIST),$(XPROP_DIR)/synth,$(XPROP_STARTS))
	@$(PYTHON) scripts/check_xprop.py $(call xprop_responses,$(XPROP_DIR)/synth,$(XPROP_STARTS)) --flops $(XPROP_DIR)/synth/flops.txt \
	  --label "$(SYNTH_NETLIST) at MATRIX_COUNT=$$(cat $(SYNTH_DIR)/matrix_count 2>/dev/null || echo unknown)"

check-xprop-routed: $(KIT_MODELS)
	$(call require_file,$@,$(XPROP_ROUTED_DEF),run the layout through routing or set XPROP_ROUTED_DEF)
	@rm -rf $(XPROP_DIR)/routed && mkdir -p $(XPROP_DIR)/routed
	$(call write_layout_netlist,$(XPROP_ROUTED_DEF),$(XPROP_DIR)/routed/$(TOP).v)
	$(call xprop_netlist_runs,$(XPROP_DIR)/routed/$(TOP).v,$(XPROP_DIR)/routed,$(XPROP_STARTS))
	@$(PYTHON) scripts/check_xprop.py $(call xprop_responses,$(XPROP_DIR)/routed,$(XPROP_STARTS)) --flops $(XPROP_DIR)/routed/flops.txt \
	  --label "netlist of $(XPROP_ROUTED_DEF)"

# A lost register reset on the RTL, then a scan-mode clear that sets the synchronizer, synthesized
check-xprop-case: $(KIT_MODELS)
	@rm -rf $(XPROP_CASE_DIR) && mkdir -p $(XPROP_CASE_DIR)
	$(call xprop_patch,$@,$(XPROP_CASE)/lost_reset.patch,$(XPROP_CASE_DIR)/lost_reset)
	$(call xprop_runs,$(addprefix $(XPROP_CASE_DIR)/lost_reset/,$(RTL_FILES)) $(BENCH_MODELS) $(XPROP_BENCH),$(XPROP_CASE_DIR)/lost_reset,x,MXE_MATRIX_COUNT=$(MATRIX_COUNT),)
	$(call expect_failure,$@,$(PYTHON) scripts/check_xprop.py $(call xprop_responses,$(XPROP_CASE_DIR)/lost_reset,x) --label RTL,$(XPROP_CASE_DIR)/lost_reset/check.log,$(XPROP_CASE)/expected_failures.txt)
	$(call xprop_patch,$@,$(XPROP_CASE)/scan_clear.patch,$(XPROP_CASE_DIR)/scan_clear)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(XPROP_CASE_DIR)/scan_clear/synth \
	  RTL_FILES="$(addprefix $(XPROP_CASE_DIR)/scan_clear/,$(RTL_FILES))"
	$(call xprop_netlist_runs,$(XPROP_CASE_DIR)/scan_clear/synth/$(TOP).v,$(XPROP_CASE_DIR)/scan_clear,x)
	$(call expect_failure,$@,$(PYTHON) scripts/check_xprop.py $(call xprop_responses,$(XPROP_CASE_DIR)/scan_clear,x) --flops $(XPROP_CASE_DIR)/scan_clear/flops.txt --label "scan_clear netlist",$(XPROP_CASE_DIR)/scan_clear/check.log,$(XPROP_CASE)/expected_scan_clear_failures.txt)

# SLVT share of the synthesized netlist and of the latest layout
SLVT_CASE := tests/cases/slvt_bad

check-slvt:
	$(call require_file,$@,$(SYNTH_NETLIST),run synthesis)
	@test -n "$(LATEST_DEF)" || { echo "$@: FAIL, no placed or routed DEF in $(CHECK_LAYOUT); run the layout first"; exit 1; }
	@$(PYTHON) scripts/check_slvt.py $(SYNTH_NETLIST) $(LATEST_DEF)

check-slvt-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$@,$(PYTHON) scripts/check_slvt.py $(SLVT_CASE)/mxe.v,$(CHECKS_DIR)/slvt_case.log,$(SLVT_CASE)/expected_failures.txt)

# Cells banned by the kit update, with BANNED_MAX=0 for the ECO
BANNED_DESIGN ?= $(LATEST_DEF)
BANNED_MAX ?=
BANNED_CASE := tests/cases/banned_bad
COUNT_BANNED = $(PYTHON) scripts/count_banned.py --kit $(FLOW_HOME)/platforms/asap7

count-banned:
	@test -n "$(BANNED_DESIGN)" || { echo "$@: FAIL, no placed or routed DEF in $(CHECK_LAYOUT); run the layout first"; exit 1; }
	@$(COUNT_BANNED) --banned $(BANNED_CELLS) $(BANNED_DESIGN) $(if $(BANNED_MAX),--max $(BANNED_MAX))

# A banned instance in a netlist, then a list with a glob that no kit cell answers
count-banned-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$@,$(COUNT_BANNED) --banned $(BANNED_CELLS) $(BANNED_CASE)/mxe.v --max 0,$(CHECKS_DIR)/banned_case.log,$(BANNED_CASE)/expected_failures.txt)
	$(call expect_failure,$@,$(COUNT_BANNED) --banned $(BANNED_CASE)/banned_cells.txt $(BANNED_CASE)/mxe.v,$(CHECKS_DIR)/banned_list_case.log,$(BANNED_CASE)/expected_list_failures.txt)

# Kit update ECO against the first close: no banned instance left, at most 5% of the
# instances changed, and SRAMs, pins, outline and keep-out as they were
ECO_DEF ?= $(if $(ECO_RESULTS),$(ECO_RESULTS),$(BUILD)/eco/results/asap7/$(TOP)/eco)/6_final.def
ECO_START_DEF ?= $(CHECK_LAYOUT)/6_final.def
ECO_CASE := tests/cases/eco_changes_bad
ECO_CASE_DIR := $(CHECKS_DIR)/eco_changes_case

check-eco: check-eco-banned check-eco-changes check-eco-keepout check-eco-spares

check-eco-banned:
	$(call require_file,$@,$(ECO_DEF),run make eco)
	@$(PYTHON) scripts/count_banned.py $(ECO_DEF) --max 0

check-eco-changes:
	$(call require_file,$@,$(ECO_START_DEF),run the layout)
	$(call require_file,$@,$(ECO_DEF),run make eco)
	@$(PYTHON) scripts/check_eco_changes.py $(ECO_START_DEF) $(ECO_DEF)

# The committed case must be the generator's, so that it stays a test of today's check
check-eco-changes-case:
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	@$(PYTHON) $(ECO_CASE)/make_case.py --out $(ECO_CASE_DIR) > /dev/null
	@for file in start.def eco.def; do \
	  cmp -s $(ECO_CASE_DIR)/$$file $(ECO_CASE)/$$file || { echo "$@: FAIL, $(ECO_CASE)/$$file differs from its generator"; exit 1; }; \
	done
	$(call expect_failure,$@,$(PYTHON) scripts/check_eco_changes.py $(ECO_CASE)/start.def $(ECO_CASE)/eco.def,$(ECO_CASE_DIR)/check.log,$(ECO_CASE)/expected_failures.txt)

# Keep-out and corridor blockages in place, no M1 to M4 shape in the keep-out, no shape of the
# corridor's layer in the corridor, and M5 supply straps over the keep-out, in the latest layout
# and in the ECO's
check-keepout:
	@test -n "$(LATEST_DEF)" || { echo "$@: FAIL, no placed or routed DEF in $(CHECK_LAYOUT); run the layout first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/pin_view.py $(LATEST_DEF) $(CHECKS_DIR)/pins.csv

check-eco-keepout:
	$(call require_file,$@,$(ECO_DEF),run make eco)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/pin_view.py $(ECO_DEF) $(CHECKS_DIR)/eco_pins.csv

# Each SRAM clocked 0 to 40 ps ahead of its driving flops at SS and FF (specification, Clock
# structure), from the tables of make clock-tree on the routed layout
SRAM_WINDOW_DIR ?= $(CHECKS_DIR)/clock_tree
SRAM_WINDOW_CASE := tests/cases/sram_window_bad
SRAM_COUNT := 18
CHECK_SRAM_WINDOW = $(PYTHON) scripts/check_sram_window.py --srams $(SRAM_COUNT)
SRAM_SHORT_CASE := tests/cases/sram_window_short

check-sram-window:
	$(call require_file,$@,$(SRAM_WINDOW_DIR)/sram_window_SS.csv,run make clock-tree)
	$(call require_file,$@,$(SRAM_WINDOW_DIR)/sram_window_FF.csv,run make clock-tree)
	@$(CHECK_SRAM_WINDOW) SS=$(SRAM_WINDOW_DIR)/sram_window_SS.csv FF=$(SRAM_WINDOW_DIR)/sram_window_FF.csv

check-sram-window-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$@,$(CHECK_SRAM_WINDOW) SS=$(SRAM_WINDOW_CASE)/sram_window_SS.csv FF=$(SRAM_WINDOW_CASE)/sram_window_FF.csv,$(CHECKS_DIR)/sram_window_case.log,$(SRAM_WINDOW_CASE)/expected_failures.txt)
	$(call expect_failure,$@,$(CHECK_SRAM_WINDOW) SS=$(SRAM_SHORT_CASE)/sram_window_SS.csv,$(CHECKS_DIR)/sram_window_short.log,$(SRAM_SHORT_CASE)/expected_failures.txt)

# Workload power by group from a sign-off output folder, which must add up to its power_mw
SIGNOFF_RUN ?=
POWER_CASE := tests/cases/power_bad
POWER_SHARE = $(PYTHON) scripts/power_share.py

.PHONY: power-groups check-power-case

power-groups:
	@test -n "$(SIGNOFF_RUN)" || { echo "$@: FAIL, no sign-off output folder; give it as SIGNOFF_RUN=..."; exit 1; }
	@$(POWER_SHARE) $(SIGNOFF_RUN)

# A table cut off inside an SRAM row
check-power-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$@,$(POWER_SHARE) $(POWER_CASE),$(CHECKS_DIR)/power_case.log,$(POWER_CASE)/expected_failures.txt)

# Spare cells against their plan, in the latest layout and in the ECO, which must leave them as the
# first close placed and connected them
SPARES_PLAN ?= flow/spares.csv
SPARES_FLOORPLAN ?= $(FLOORPLAN_DATA)
SPARES_CASE := tests/cases/spares_bad
SPARES_CASE_DIR := $(CHECKS_DIR)/spares_case
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --lef-dir $(KIT_LEF_DIR)

.PHONY: check-spares check-eco-spares check-spares-case

check-spares:
	@test -n "$(LATEST_DEF)" || { echo "$@: FAIL, no placed or routed DEF in $(CHECK_LAYOUT); run the layout first"; exit 1; }
	$(call require_file,$@,$(SPARES_FLOORPLAN),run the floorplan)
	@$(CHECK_SPARES) --plan $(SPARES_PLAN) --floorplan $(SPARES_FLOORPLAN) $(LATEST_DEF)

check-eco-spares:
	$(call require_file,$@,$(ECO_START_DEF),run the layout)
	$(call require_file,$@,$(ECO_DEF),run make eco)
	$(call require_file,$@,$(SPARES_FLOORPLAN),run the floorplan)
	@$(CHECK_SPARES) --plan $(SPARES_PLAN) --floorplan $(SPARES_FLOORPLAN) --reference $(ECO_START_DEF) $(ECO_DEF)

# A layout that breaks the plan, a plan with an unreadable row, a DEF cut off inside NETS, an ECO that
# moves and resizes spares of its reference, ring RTL without its revision, a metal change that joins an
# unlisted spare and leaves a listed one held, and a used list with bad rows
SPARES_CASE_CHECK = $(CHECK_SPARES) --plan $(SPARES_CASE)/spares.csv --floorplan $(SPARES_CASE)/floorplan.tcl

check-spares-case:
	@rm -rf $(SPARES_CASE_DIR) && mkdir -p $(SPARES_CASE_DIR)
	@$(PYTHON) $(SPARES_CASE)/make_case.py --out $(SPARES_CASE_DIR) > /dev/null
	@for file in spares.csv spares_bad_row.csv floorplan.tcl mxe_ring.sv ring_no_revision.sv mxe.def truncated.def \
	  reference.def eco.def metal.def used.csv used_bad_rows.csv; do \
	  cmp -s $(SPARES_CASE_DIR)/$$file $(SPARES_CASE)/$$file || { echo "$@: FAIL, $(SPARES_CASE)/$$file differs from its generator"; exit 1; }; \
	done
	$(call expect_failure,$@,$(SPARES_CASE_CHECK) --rtl-ring $(SPARES_CASE)/mxe_ring.sv $(SPARES_CASE)/mxe.def,$(SPARES_CASE_DIR)/check.log,$(SPARES_CASE)/expected_failures.txt)
	$(call expect_failure,$@,$(CHECK_SPARES) --plan $(SPARES_CASE)/spares_bad_row.csv --floorplan $(SPARES_CASE)/floorplan.tcl --rtl-ring $(SPARES_CASE)/mxe_ring.sv $(SPARES_CASE)/mxe.def,$(SPARES_CASE_DIR)/row.log,$(SPARES_CASE)/expected_row_failures.txt)
	$(call expect_failure,$@,$(SPARES_CASE_CHECK) --rtl-ring $(SPARES_CASE)/mxe_ring.sv $(SPARES_CASE)/truncated.def,$(SPARES_CASE_DIR)/truncated.log,$(SPARES_CASE)/expected_truncated_failures.txt)
	$(call expect_failure,$@,$(SPARES_CASE_CHECK) --rtl-ring $(SPARES_CASE)/mxe_ring.sv --reference $(SPARES_CASE)/reference.def $(SPARES_CASE)/eco.def,$(SPARES_CASE_DIR)/reference.log,$(SPARES_CASE)/expected_reference_failures.txt)
	$(call expect_failure,$@,$(SPARES_CASE_CHECK) --rtl-ring $(SPARES_CASE)/ring_no_revision.sv $(SPARES_CASE)/mxe.def,$(SPARES_CASE_DIR)/revision.log,$(SPARES_CASE)/expected_revision_failures.txt)
	$(call expect_failure,$@,$(SPARES_CASE_CHECK) --rtl-ring $(SPARES_CASE)/mxe_ring.sv --reference $(SPARES_CASE)/reference.def --used $(SPARES_CASE)/used.csv $(SPARES_CASE)/metal.def,$(SPARES_CASE_DIR)/used.log,$(SPARES_CASE)/expected_used_failures.txt)
	$(call expect_failure,$@,$(SPARES_CASE_CHECK) --rtl-ring $(SPARES_CASE)/mxe_ring.sv --reference $(SPARES_CASE)/reference.def --used $(SPARES_CASE)/used_bad_rows.csv $(SPARES_CASE)/metal.def,$(SPARES_CASE_DIR)/used_rows.log,$(SPARES_CASE)/expected_used_row_failures.txt)

# The ring run against faults planted in the REVISION logic, which the sign-off draw of mutants
# need not reach: the run must pass on the RTL and fail on each patched copy. Every run starts in
# the project's root, where the bench reads its cases.
REVISION_CASE := tests/cases/revision_mutants
REVISION_CASE_DIR := $(CHECKS_DIR)/revision_mutants
REVISION_RUN := +test=ring +period_ns=1
REVISION_SOURCES = $(RTL_FILES) $(BENCH_MODELS) tb/mxe_tb.sv

.PHONY: check-revision-mutants

check-revision-mutants:
	@rm -rf $(REVISION_CASE_DIR) && mkdir -p $(REVISION_CASE_DIR)
	$(call run_check_simulation,$(REVISION_SOURCES),mxe_tb,,,$(REVISION_RUN),$(REVISION_CASE_DIR)/rtl.log)
	@grep -q "^BENCH PASS" $(REVISION_CASE_DIR)/rtl.log || { echo "$@: FAIL, the ring run does not pass on the RTL"; exit 1; }
	@count=0; missed=0; for patch in $(REVISION_CASE)/*.patch; do \
	  name=$$(basename $$patch .patch); folder=$(REVISION_CASE_DIR)/$$name; count=$$((count + 1)); \
	  mkdir -p $$folder && cp --parents $(REVISION_SOURCES) $$folder/ && \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < $$patch || \
	    { echo "$@: FAIL, $$patch no longer applies to the RTL"; exit 1; }; \
	  echo "$@: ring run with $$name.patch, log in $$folder/run.log"; \
	  status=0; timeout $(CHECK_SIM_SECONDS) $(call run_simulation,$(addprefix $$folder/,$(REVISION_SOURCES)),mxe_tb,1,$(CHECK_SIM_OPTIONS) \
	    $(REVISION_RUN)) > $$folder/run.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$@: FAIL, the run with $$name.patch timed out"; exit 1; fi; \
	  first=$$(grep -m1 "ERROR" $$folder/run.log); \
	  if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $$folder/run.log; then \
	    echo "$@: FAIL, the ring run passes with $$name.patch"; missed=1; \
	  elif ! echo "$$first" | grep -qiE "ring|revision"; then \
	    echo "$@: FAIL, the run with $$name.patch failed on something else: $$first"; missed=1; \
	  else echo "$@: $$name.patch caught: $$first"; fi; \
	done; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "$@: PASS, the ring run passes on the RTL and fails on each of the $$count faults"

# The ring run against faults planted in the drain_wait logic of STATUS, as for REVISION above.
# The run must pass on the RTL and fail on each patch with a ring or STATUS error. The same loop
# must then fail on noop.patch, which changes a comment alone, so that a fault the bench misses
# is seen to fail this check.
STATUS_CASE := tests/cases/status_mutants
STATUS_CASE_DIR := $(CHECKS_DIR)/status_mutants
STATUS_RUN := $(REVISION_RUN)
STATUS_SOURCES = $(REVISION_SOURCES)
STATUS_PATCHES = $(filter-out %/noop.patch,$(wildcard $(STATUS_CASE)/*.patch))
STATUS_MIN_FAULTS := 5

# Run the bench on a copy of the sources with each patch, and fail unless each run fails with a
# first error that matches a pattern
# $(1) target, $(2) patches, $(3) work folder, $(4) name of the run, $(5) plusargs, $(6) pattern
define fault_runs
count=0; missed=0; for patch in $(2); do \
	  name=$$(basename $$patch .patch); folder=$(3)/$$name; count=$$((count + 1)); \
	  mkdir -p $$folder && cp --parents $(STATUS_SOURCES) $$folder/ && \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < $$patch || \
	    { echo "$(1): FAIL, $$patch no longer applies to the RTL"; exit 1; }; \
	  echo "$(1): $(4) run with $$name.patch, log in $$folder/run.log"; \
	  status=0; timeout $(CHECK_SIM_SECONDS) $(call run_simulation,$(addprefix $$folder/,$(STATUS_SOURCES)),mxe_tb,1,$(CHECK_SIM_OPTIONS) \
	    $(5)) > $$folder/run.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$(1): FAIL, the run with $$name.patch timed out"; exit 1; fi; \
	  first=$$(grep -m1 "ERROR" $$folder/run.log); \
	  if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $$folder/run.log; then \
	    echo "$(1): FAIL, the $(4) run passes with $$name.patch"; missed=1; \
	  elif ! echo "$$first" | grep -qiE "$(6)"; then \
	    echo "$(1): FAIL, the run with $$name.patch failed on something else: $$first"; missed=1; \
	  else echo "$(1): $$name.patch caught: $$first"; fi; \
	done; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "$(1): the $(4) run fails on each of the $$count faults"
endef

# $(1) target, $(2) patches, $(3) work folder
status_fault_runs = $(call fault_runs,$(1),$(2),$(3),ring,$(STATUS_RUN),ring|status)

.PHONY: check-status-mutants

check-status-mutants:
	@rm -rf $(STATUS_CASE_DIR) && mkdir -p $(STATUS_CASE_DIR)
	@test $(words $(STATUS_PATCHES)) -ge $(STATUS_MIN_FAULTS) || \
	  { echo "$@: FAIL, $(words $(STATUS_PATCHES)) faults in $(STATUS_CASE), at least $(STATUS_MIN_FAULTS) expected"; exit 1; }
	$(call run_check_simulation,$(STATUS_SOURCES),mxe_tb,,,$(STATUS_RUN),$(STATUS_CASE_DIR)/rtl.log)
	@grep -q "^BENCH PASS" $(STATUS_CASE_DIR)/rtl.log || { echo "$@: FAIL, the ring run does not pass on the RTL"; exit 1; }
	@$(call status_fault_runs,$@,$(STATUS_PATCHES),$(STATUS_CASE_DIR))
	$(call expect_failure,$@,($(call status_fault_runs,$@,$(STATUS_CASE)/noop.patch,$(STATUS_CASE_DIR))),$(STATUS_CASE_DIR)/noop.log,$(STATUS_CASE)/expected_noop_failures.txt)
	@echo "$@: PASS, the ring run passes on the RTL and fails on each of the $(words $(STATUS_PATCHES)) faults"

# The crossing run against faults that undo part of the reset scheme of the CONFIG and STATUS
# crossings, as for drain_wait above. The run must pass on the RTL and fail on each patch with a
# crossing, STATUS, CONFIG or cost error, and the same loop must fail on noop.patch.
CROSSING_CASE := tests/cases/crossing_faults
CROSSING_CASE_DIR := $(CHECKS_DIR)/crossing_faults
CROSSING_RUN := +test=crossing +period_ns=1
CROSSING_PATCHES = $(filter-out %/noop.patch,$(wildcard $(CROSSING_CASE)/*.patch))
CROSSING_MIN_FAULTS := 5

# $(1) target, $(2) patches, $(3) work folder
crossing_fault_runs = $(call fault_runs,$(1),$(2),$(3),crossing,$(CROSSING_RUN),crossing|status|config|cost)

.PHONY: check-crossing-faults check-crossing-power-up

check-crossing-faults:
	@rm -rf $(CROSSING_CASE_DIR) && mkdir -p $(CROSSING_CASE_DIR)
	@test $(words $(CROSSING_PATCHES)) -ge $(CROSSING_MIN_FAULTS) || \
	  { echo "$@: FAIL, $(words $(CROSSING_PATCHES)) faults in $(CROSSING_CASE), at least $(CROSSING_MIN_FAULTS) expected"; exit 1; }
	$(call run_check_simulation,$(STATUS_SOURCES),mxe_tb,,,$(CROSSING_RUN),$(CROSSING_CASE_DIR)/rtl.log)
	@grep -q "^BENCH PASS" $(CROSSING_CASE_DIR)/rtl.log || { echo "$@: FAIL, the crossing run does not pass on the RTL"; exit 1; }
	@$(call crossing_fault_runs,$@,$(CROSSING_PATCHES),$(CROSSING_CASE_DIR))
	$(call expect_failure,$@,($(call crossing_fault_runs,$@,$(CROSSING_CASE)/noop.patch,$(CROSSING_CASE_DIR))),$(CROSSING_CASE_DIR)/noop.log,$(CROSSING_CASE)/expected_noop_failures.txt)
	@echo "$@: PASS, the crossing run passes on the RTL and fails on each of the $(words $(CROSSING_PATCHES)) faults"

# The crossing run's power-up, with the ring side's CONFIG request starting at 1, from X and from
# random flop states in the design. Every run must pass, and the run from X must fail on a copy
# whose handshakes take the main reset.
POWER_UP_DIR := $(CHECKS_DIR)/crossing_power_up
POWER_UP_SOURCES = $(STATUS_SOURCES) tb/mxe_power_up.sv
POWER_UP_RUN := +test=crossing +power_up_only +period_ns=1
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8
POWER_UP_FAULT := $(CROSSING_CASE)/handshake_main.patch
POWER_UP_FAULT_DIR := $(POWER_UP_DIR)/$(basename $(notdir $(POWER_UP_FAULT)))

# $(1) target, $(2) simulator options, $(3) log
define power_up_run
	$(call run_check_simulation,$(POWER_UP_SOURCES),mxe_tb,,,$(2) $(POWER_UP_RUN),$(3))
	@grep -q "^BENCH PASS" $(3) || { echo "$(1): FAIL, no BENCH PASS in $(3)"; exit 1; }
	@grep -q "power-up alone done" $(3) || { echo "$(1): FAIL, the power-up did not finish in $(3)"; exit 1; }

endef

check-crossing-power-up:
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR)
	@echo "$@: power-up from X"
	$(call power_up_run,$@,,$(POWER_UP_DIR)/four_state.log)
	$(foreach seed,$(POWER_UP_SEEDS),@echo "$@: power-up from random states, seed $(seed)"$(xprop_newline)$(call power_up_run,$@,$(call SIM_RANDOM_STATE_OPTIONS,$(seed)),$(POWER_UP_DIR)/random_$(seed).log))
	$(call xprop_patch,$@,$(POWER_UP_FAULT),$(POWER_UP_FAULT_DIR))
	@echo "$@: power-up from X with $(notdir $(POWER_UP_FAULT)), which must fail, log in $(POWER_UP_FAULT_DIR)/run.log"
	@status=0; timeout $(CHECK_SIM_SECONDS) $(call run_simulation,$(addprefix $(POWER_UP_FAULT_DIR)/,$(RTL_FILES)) \
	  $(BENCH_MODELS) tb/mxe_tb.sv tb/mxe_power_up.sv,mxe_tb,1,$(CHECK_SIM_OPTIONS) $(POWER_UP_RUN)) \
	  > $(POWER_UP_FAULT_DIR)/run.log 2>&1 || status=$$?; \
	first=$$(grep -m1 "ERROR" $(POWER_UP_FAULT_DIR)/run.log); \
	if [ $$status -eq 0 ] || ! echo "$$first" | grep -q "after power-up"; then \
	  echo "$@: FAIL, the power-up does not fail with $(notdir $(POWER_UP_FAULT)): $$first"; exit 1; fi; \
	echo "$@: $(notdir $(POWER_UP_FAULT)) caught: $$first"
	@echo "$@: PASS, the power-up passes from X and from $(words $(POWER_UP_SEEDS)) random states, and fails with $(notdir $(POWER_UP_FAULT))"
