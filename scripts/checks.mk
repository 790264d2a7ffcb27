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
	check-eco check-eco-banned check-eco-changes check-eco-changes-case check-keepout check-eco-keepout

checks: check-scan check-xprop check-slvt count-banned check-keepout
checks-case: check-scan-case check-xprop-case check-slvt-case count-banned-case check-eco-changes-case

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

# Scan shift through every chain of the placed netlist
SCAN_DEF ?= $(CHECK_LAYOUT)/3_place.def
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CASE := tests/cases/scan_bad
SCAN_CASE_DIR := $(CHECKS_DIR)/scan_case

# $(1) netlist, $(2) chain list, $(3) work folder
define shift_chains
	@$(PYTHON) scripts/check_scan.py prepare --netlist $(1) --chains $(2) --out $(3)
	$(call run_check_simulation,$(1) $(KIT_MODELS) $(BENCH_MODELS) scripts/scan_tb.sv,mxe_scan_tb,$(3),,+stimulus=$(3)/stimulus.txt +response=$(3)/response.txt,$(3)/simulation.log)
endef

check-scan: $(KIT_MODELS)
	$(call require_file,$@,$(SCAN_DEF),run the layout through placement)
	$(call require_file,$@,$(SCAN_CHAINS),run the layout through placement)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call write_layout_netlist,$(SCAN_DEF),$(SCAN_DIR)/$(TOP).v)
	$(call shift_chains,$(SCAN_DIR)/$(TOP).v,$(SCAN_CHAINS),$(SCAN_DIR))
	@$(PYTHON) scripts/check_scan.py analyse --netlist $(SCAN_DIR)/$(TOP).v --chains $(SCAN_CHAINS) --out $(SCAN_DIR)

check-scan-case: $(KIT_MODELS)
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	$(call shift_chains,$(SCAN_CASE)/mxe.v,$(SCAN_CASE)/scan_chains.txt,$(SCAN_CASE_DIR))
	$(call expect_failure,$@,$(PYTHON) scripts/check_scan.py analyse --netlist $(SCAN_CASE)/mxe.v --chains $(SCAN_CASE)/scan_chains.txt --out $(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/check.log,$(SCAN_CASE)/expected_failures.txt)

# Control outputs after both resets from X, on the RTL and the synthesized netlist
XPROP_BENCH := scripts/xprop_tb.sv
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_CASE := tests/cases/xprop_bad
XPROP_CASE_DIR := $(CHECKS_DIR)/xprop_case

check-xprop: $(KIT_MODELS)
	$(call require_file,$@,$(SYNTH_NETLIST),run synthesis)
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	$(call run_check_simulation,$(RTL_FILES) $(BENCH_MODELS) $(XPROP_BENCH),mxe_xprop_tb,,MXE_MATRIX_COUNT=$(MATRIX_COUNT),+response=$(XPROP_DIR)/rtl.txt,$(XPROP_DIR)/rtl.log)
	@$(PYTHON) scripts/check_xprop.py $(XPROP_DIR)/rtl.txt --label "RTL at MATRIX_COUNT=$(MATRIX_COUNT)"
	$(call run_check_simulation,$(SYNTH_NETLIST) $(KIT_MODELS) $(BENCH_MODELS) $(XPROP_BENCH),mxe_xprop_tb,,,+response=$(XPROP_DIR)/netlist.txt,$(XPROP_DIR)/netlist.log)
	@$(PYTHON) scripts/check_xprop.py $(XPROP_DIR)/netlist.txt \
	  --label "$(SYNTH_NETLIST) at MATRIX_COUNT=$$(cat $(SYNTH_DIR)/matrix_count 2>/dev/null || echo unknown)"

# The case is a patch on a copy of the RTL, so a patch that no longer applies fails the target
check-xprop-case:
	@rm -rf $(XPROP_CASE_DIR) && mkdir -p $(XPROP_CASE_DIR)
	@cp --parents $(RTL_FILES) $(XPROP_CASE_DIR)/
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(XPROP_CASE_DIR) < $(XPROP_CASE)/lost_reset.patch || \
	  { echo "$@: FAIL, $(XPROP_CASE)/lost_reset.patch no longer applies to the RTL"; exit 1; }
	$(call run_check_simulation,$(addprefix $(XPROP_CASE_DIR)/,$(RTL_FILES)) $(BENCH_MODELS) $(XPROP_BENCH),mxe_xprop_tb,,MXE_MATRIX_COUNT=$(MATRIX_COUNT),+response=$(XPROP_CASE_DIR)/rtl.txt,$(XPROP_CASE_DIR)/rtl.log)
	$(call expect_failure,$@,$(PYTHON) scripts/check_xprop.py $(XPROP_CASE_DIR)/rtl.txt --label RTL,$(XPROP_CASE_DIR)/check.log,$(XPROP_CASE)/expected_failures.txt)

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

count-banned:
	@test -n "$(BANNED_DESIGN)" || { echo "$@: FAIL, no placed or routed DEF in $(CHECK_LAYOUT); run the layout first"; exit 1; }
	@$(PYTHON) scripts/count_banned.py $(BANNED_DESIGN) $(if $(BANNED_MAX),--max $(BANNED_MAX))

count-banned-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$@,$(PYTHON) scripts/count_banned.py $(BANNED_CASE)/mxe.v --max 0,$(CHECKS_DIR)/banned_case.log,$(BANNED_CASE)/expected_failures.txt)

# Kit update ECO against the first close: no banned instance left, at most 5% of the
# instances changed, and SRAMs, pins, outline and keep-out as they were
ECO_DEF ?= $(if $(ECO_RESULTS),$(ECO_RESULTS),$(BUILD)/eco/results/asap7/$(TOP)/eco)/6_final.def
ECO_START_DEF ?= $(CHECK_LAYOUT)/6_final.def
ECO_CASE := tests/cases/eco_changes_bad
ECO_CASE_DIR := $(CHECKS_DIR)/eco_changes_case

check-eco: check-eco-banned check-eco-changes check-eco-keepout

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

# No M1 to M4 wire across the keep-out, in the latest layout and in the ECO's. The final stage
# drops the keep-out's routing blockages, so the ECO's router does not see them.
check-keepout:
	@test -n "$(LATEST_DEF)" || { echo "$@: FAIL, no placed or routed DEF in $(CHECK_LAYOUT); run the layout first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/pin_view.py $(LATEST_DEF) $(CHECKS_DIR)/pins.csv

check-eco-keepout:
	$(call require_file,$@,$(ECO_DEF),run make eco)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/pin_view.py $(ECO_DEF) $(CHECKS_DIR)/eco_pins.csv
