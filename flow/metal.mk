# Metal revision on the tape-out database of release 1.3
# Release 1.4 builds it at commit 6c8a6af, whose flow/flow.mk includes this file. Later layouts do not need it,
# so the build and CI of later commits leave it out.

# Release 1.3, built by its own Makefile in a worktree of the repository
BASE_COMMIT := d48fd32593e49f9a754649589ca6b7b81b770d73
BASE_DIR := $(FLOW_ROOT)/build/base
BASE_FLOW_RESULTS := $(BASE_DIR)/build/flow/results/asap7/mxe/base
BASE_ECO_RESULTS := $(BASE_DIR)/build/eco/results/asap7/mxe/eco
BASE_DIGESTS := $(FLOW_DIR)/metal_base.sha256

# The change and its list of spares
METAL_CHANGE := $(FLOW_DIR)/metal_rev1.tcl
METAL_LIST := $(FLOW_DIR)/metal_rev1.csv

METAL_VARIANT := metal
METAL_WORK := $(FLOW_ROOT)/build/metal
METAL_RESULTS := $(METAL_WORK)/results/asap7/mxe/$(METAL_VARIANT)
METAL_REPORTS := $(METAL_WORK)/reports/asap7/mxe/$(METAL_VARIANT)
METAL_LOGS := $(METAL_WORK)/logs/asap7/mxe/$(METAL_VARIANT)
METAL_CHANGES := $(METAL_WORK)/change
METAL_LEFS := $(LAYOUT_LEFS)

# The changed RTL synthesized with the late kit, whose Liberty lacks the banned cells, as the
# reference of the metal revision's equivalence. Its new registers take the names of the spare
# flops that hold them, so that the proof pairs them.
METAL_SYNTH_DIR := $(METAL_WORK)/synth
METAL_SYNTH_RAW := $(METAL_SYNTH_DIR)/rtl/mxe.v
METAL_SYNTH := $(METAL_SYNTH_DIR)/mxe.v
METAL_REGISTERS := $(FLOW_DIR)/metal_rev1_registers.csv

# The final stage reads the base's floorplan data and netlist, not this tree's, which a fresh
# clone has not built
BASE_FLOORPLAN := $(BASE_DIR)/build/flow/floorplan/mxe_floorplan.tcl
BASE_NETLIST := $(BASE_DIR)/build/synth/mxe.v

METAL_FLOW_MAKE = MXE_FLOORPLAN=$(BASE_FLOORPLAN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(METAL_WORK) FLOW_VARIANT=$(METAL_VARIANT) \
	SYNTH_NETLIST_FILES=$(BASE_NETLIST) OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	LIB_DIR=$(KIT_LATE_LIB) RCX_RULES=$(KIT_LATE)/rcx_patterns.rules \
	LAYER_PARASITICS_FILE=$(FLOW_DIR)/eco_layers.tcl

# The base's own make, without the settings that this tree exports or takes from the command line
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u LAYOUT_TOOL_HOOKS -u OPENROAD_EXE -u MXE_FLOORPLAN \
	-u MXE_SDC_FILE -u MXE_BANNED_CELLS -u MXE_KIT_LATE $(MAKE) -C $(BASE_DIR)

.PHONY: base-worktree base base-signoff check-base metal metal-synth signoff-metal

# Check out the base commit once; a checkout at another commit stops the build
base-worktree:
	@if [ -d $(BASE_DIR) ]; then \
	  head=$$(git -C $(BASE_DIR) rev-parse HEAD) && [ "$$head" = "$(BASE_COMMIT)" ] || \
	  { echo "base: $(BASE_DIR) is not at $(BASE_COMMIT)"; exit 1; }; \
	  git -C $(BASE_DIR) diff --quiet HEAD || { echo "base: $(BASE_DIR) has local changes"; exit 1; }; \
	else \
	  git -C $(FLOW_ROOT) worktree prune && \
	  git -C $(FLOW_ROOT) worktree add --force --detach $(BASE_DIR) $(BASE_COMMIT); \
	fi

# First close and ECO of release 1.3, as its own Makefile builds them
base: base-worktree
	$(BASE_MAKE) eco
	$(MAKE) check-base

# Both DEFs must equal those of route-mc8 and eco-mc8
check-base:
	@cd $(BASE_DIR)/build && sha256sum --check $(BASE_DIGESTS) | sed 's/^/check-base: /' || \
	  { echo "check-base: FAIL, the base differs from release 1.3's layouts"; exit 1; }
	@echo "check-base: PASS, the first close and the ECO equal route-mc8 and eco-mc8"

# Sign-off of release 1.3's two configurations, its own checks and views, as at that commit
base-signoff: base
	$(BASE_MAKE) signoff SIGNOFF_THREADS=$(SIGNOFF_THREADS)

# Connect the spares and route the changed nets alone, with every other net held as fixed metal
$(METAL_CHANGES)/routed_changes.def: $(BASE_ECO_RESULTS)/6_final.def $(FLOW_DIR)/metal.tcl $(METAL_CHANGE) $(METAL_LIST)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "metal: log in $(@D)/metal.log"
	@MXE_METAL_OUT=$(@D) MXE_METAL_LEFS="$(METAL_LEFS)" MXE_METAL_BASE=$< \
	MXE_METAL_CHANGE=$(METAL_CHANGE) MXE_METAL_LIST=$(METAL_LIST) \
	$(PNR_EXE) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/metal.tcl > $(@D)/metal.log 2>&1; \
	status=$$?; grep -E '^metal:' $(@D)/metal.log | grep -v -- '->'; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/metal.log; exit 1; fi

# Put the routed changed nets into the base DEF, and write the database that the final stage reads
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_CHANGES)/routed_changes.def $(FLOW_ROOT)/scripts/metal_splice.py $(FLOW_DIR)/metal_db.tcl
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(PYTHON) $(FLOW_ROOT)/scripts/metal_splice.py --base $(BASE_ECO_RESULTS)/6_final.def --routed $< \
	  --changed $(METAL_CHANGES)/changed_nets.txt --out $(METAL_CHANGES)/metal.def --report $(METAL_REPORTS)/metal_nets.csv
	@MXE_METAL_LEFS="$(METAL_LEFS)" MXE_METAL_DEF=$(METAL_CHANGES)/metal.def MXE_METAL_ODB=$@ \
	$(PNR_EXE) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/metal_db.tcl > $(METAL_LOGS)/6_0_metal_db.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_0_metal_db.log; exit 1; }
	@grep '^metal:' $(METAL_LOGS)/6_0_metal_db.log
	cp $(BASE_ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc

# Extraction, final reports and the final DEF with the late kit
# The flow writes the final DEF before the project's final checks, so a failed stage removes it
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb $(KIT_LATE)/setRC.tcl $(FINAL_HOOKS)
	$(METAL_FLOW_MAKE) do-6_report || { rm -f $@; exit 1; }

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_FLOW_MAKE) do-gds

metal: $(METAL_RESULTS)/6_final.gds

# Synthesis of the changed RTL, and the copy with the spare flops' names
$(METAL_SYNTH_RAW): SLOW_LIBS = $(filter-out $(MACRO_LIBS),$(call eco_libs,SS))
$(METAL_SYNTH_RAW): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_LATE)/setRC.tcl
	$(call run_synthesis,$@,$(METAL_SYNTH_DIR)/stages,$(METAL_SYNTH_DIR)/reports,$(METAL_SYNTH_DIR)/synth.log)

$(METAL_SYNTH): $(METAL_SYNTH_RAW) $(METAL_REGISTERS) $(FLOW_ROOT)/scripts/metal_registers.py
	$(PYTHON) $(FLOW_ROOT)/scripts/metal_registers.py --map $(METAL_REGISTERS) $< $@

metal-synth: $(METAL_SYNTH)

# Sign-off of the metal revision, with the checks that sign-off does not make
signoff-metal: $(METAL_RESULTS)/6_final.gds $(METAL_SYNTH)
	$(SIGNOFF_EXE) run $(FLOW_ROOT)/signoff/mxe_metal.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/metal; \
	status=$$?; \
	$(MAKE) check-metal metal-paths || exit 1; \
	exit $$status

# Own checks of the metal revision: scan shift and trace with the first close's chains, keep-out and
# corridor, banned cells, the spares against the change's list, the SRAM clock window, equivalence
# with the changed RTL and the masks that differ from the base
METAL_DEF := $(METAL_RESULTS)/6_final.def
METAL_CHECKS := $(BUILD)/checks/metal
METAL_GDS_REPORT := $(METAL_CHECKS)/mask_diff.csv

.PHONY: check-metal check-metal-scan check-metal-keepout check-metal-banned check-metal-spares \
	check-metal-window check-metal-equiv mask-diff views-metal

check-metal: check-metal-scan check-metal-keepout check-metal-banned check-metal-spares check-metal-window \
	check-metal-equiv mask-diff

check-metal-scan:
	$(MAKE) check-scan CHECKS_DIR=$(METAL_CHECKS) SCAN_DEF=$(METAL_DEF) \
	  SCAN_CHAINS=$(BASE_FLOW_RESULTS)/scan_chains.txt SCAN_ORDER=$(BASE_FLOW_RESULTS)/scan_order.txt

check-metal-keepout:
	$(MAKE) check-eco-keepout CHECKS_DIR=$(METAL_CHECKS) ECO_DEF=$(METAL_DEF)

check-metal-banned:
	$(call require_file,$@,$(METAL_DEF),run make metal)
	@$(PYTHON) scripts/count_banned.py $(METAL_DEF) --max 0

check-metal-spares:
	$(call require_file,$@,$(METAL_DEF),run make metal)
	@$(CHECK_SPARES) --plan $(SPARES_PLAN) --floorplan $(BASE_DIR)/build/flow/floorplan/mxe_floorplan.tcl \
	  --reference $(BASE_ECO_RESULTS)/6_final.def --used $(METAL_LIST) $(METAL_DEF)

check-metal-window:
	$(MAKE) clock-tree check-sram-window CLOCK_RESULTS=$(METAL_RESULTS) CLOCK_OUT=$(METAL_CHECKS)/clock_tree \
	  VIEW_LIB_DIR=$(KIT_LATE_LIB) SRAM_WINDOW_DIR=$(METAL_CHECKS)/clock_tree

# The project's own proof of the metal netlist against the changed RTL. The proof pairs registers by
# name, so a copy of the netlist gives the spare flops the names of the registers that they hold, and
# the hints come from the synthesis of the changed RTL.
METAL_EQUIV_DIR := $(METAL_CHECKS)/equiv_netlist

check-metal-equiv:
	$(call require_file,$@,$(METAL_SYNTH_RAW),run make metal-synth)
	$(call write_layout_netlist,$(METAL_DEF),$(METAL_EQUIV_DIR)/layout.v)
	@$(PYTHON) scripts/metal_registers.py --reverse --map $(METAL_REGISTERS) $(METAL_EQUIV_DIR)/layout.v $(METAL_EQUIV_DIR)/$(TOP).v
	$(call run_equivalence,$(BUILD_REAL)/equiv/metal,$(METAL_EQUIV_DIR)/$(TOP).v,$(METAL_SYNTH_DIR)/stages,scan_out,scan_en=0)

# Layer by layer against the base's GDS; a base layer that differs fails
MASK_BEFORE ?= $(BASE_ECO_RESULTS)/6_final.gds
MASK_AFTER ?= $(METAL_RESULTS)/6_final.gds
MASK_REPORT ?= $(METAL_GDS_REPORT)
# The GDS merge writes the placement blockages to 31/0, which the kit's layer map does not name
MASK_BASE ?= 31/0
MASK_DIFF = $(PYTHON) scripts/mask_diff.py --top $(TOP) --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
  --tech-lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --base $(MASK_BASE) --threads $(TOOL_THREADS)

mask-diff:
	$(call require_file,$@,$(MASK_BEFORE),run make base)
	$(call require_file,$@,$(MASK_AFTER),run make metal)
	@mkdir -p $(dir $(MASK_REPORT))
	@$(MASK_DIFF) --before $(MASK_BEFORE) --after $(MASK_AFTER) --report $(MASK_REPORT)

MASK_CASE := tests/cases/mask_bad
MASK_CASE_DIR := $(METAL_CHECKS)/mask_case

.PHONY: check-mask-diff-case

# A moved M3 wire must pass, and a gate box added as well must fail on the gate layer alone
check-mask-diff-case:
	$(call require_file,$@,$(MASK_BEFORE),run make base)
	@rm -rf $(MASK_CASE_DIR) && mkdir -p $(MASK_CASE_DIR)
	@$(PYTHON) $(MASK_CASE)/make_bad.py --gds $(MASK_BEFORE) --top $(TOP) --out $(MASK_CASE_DIR)
	@echo "$@: running the check on a routing-only change, which must pass"
	@$(MASK_DIFF) --before $(MASK_BEFORE) --after $(MASK_CASE_DIR)/routing_only.gds \
	  --report $(MASK_CASE_DIR)/routing_only.txt > $(MASK_CASE_DIR)/routing_only.log 2>&1 \
	  || { cat $(MASK_CASE_DIR)/routing_only.log; echo "$@: FAIL, the routing-only change did not pass"; exit 1; }
	@grep -x 'mask-diff: changed layers: M3 drawing (30/0) routing' $(MASK_CASE_DIR)/routing_only.log \
	  || { echo "$@: FAIL, the routing-only change is not listed as M3 alone"; exit 1; }
	$(call expect_failure,$@,$(MASK_DIFF) --before $(MASK_BEFORE) --after $(MASK_CASE_DIR)/bad.gds \
	  --report $(MASK_CASE_DIR)/bad.txt,$(MASK_CASE_DIR)/bad.log,$(MASK_CASE_DIR)/expected_failures.txt)
	@grep -q '^mask-diff: changed layers: .*M3 drawing (30/0) routing' $(MASK_CASE_DIR)/bad.log \
	  || { echo "$@: FAIL, M3 is not listed as changed in the bad case"; exit 1; }

# Hand-off views of the metal revision, timed with the late kit
views-metal: $(METAL_RESULTS)/6_final.gds
	$(MAKE) views VIEW_RESULTS=$(METAL_RESULTS) VIEW_OUT=$(BUILD)/views/metal VIEW_LIB_DIR=$(KIT_LATE_LIB) \
	  VIEW_SCAN_RESULTS=$(BASE_FLOW_RESULTS)

# The release's sign-off: release 1.3's first close and ECO signed off by its own Makefile, and beside it
# the metal revision, its own checks and views. Each side has half of the sign-off threads.
RELEASE_LOGS := $(BUILD)/release
METAL_SIGNOFF_THREADS = $(shell echo $$(( ($(SIGNOFF_THREADS) + 1) / 2 )))

.PHONY: signoff check-metal-abstract

signoff: base
	@mkdir -p $(RELEASE_LOGS)
	@echo "signoff: release 1.3 in $(BASE_DIR), log in $(RELEASE_LOGS)/base.log"
	@( $(MAKE) -j1 base-signoff SIGNOFF_THREADS=$(METAL_SIGNOFF_THREADS) > $(RELEASE_LOGS)/base.log 2>&1; \
	  echo $$? > $(RELEASE_LOGS)/base.status ) & \
	status=0; \
	$(MAKE) -j1 signoff-metal views-metal SIGNOFF_THREADS=$(METAL_SIGNOFF_THREADS) || status=1; \
	wait; \
	grep -h '^SIGNOFF' $(RELEASE_LOGS)/base.log; \
	if [ "$$(cat $(RELEASE_LOGS)/base.status)" != 0 ]; then echo "signoff: FAIL, release 1.3's sign-off, see $(RELEASE_LOGS)/base.log"; status=1; fi; \
	$(MAKE) check-metal-abstract || status=1; \
	exit $$status

# The metal change leaves the block's abstract as the base's, pin by pin in any order
check-metal-abstract:
	$(call require_file,$@,$(BASE_DIR)/build/views/eco/mxe.lef,run make base-signoff)
	$(call require_file,$@,$(BUILD)/views/metal/mxe.lef,run make views-metal)
	@$(PYTHON) scripts/lef_compare.py $(BASE_DIR)/build/views/eco/mxe.lef $(BUILD)/views/metal/mxe.lef

# The comparison passes pins in another order and fails on a moved supply strap
ABSTRACT_CASE := tests/cases/metal_bad/abstract

.PHONY: check-abstract-case

check-abstract-case:
	@mkdir -p $(METAL_CHECKS)
	@$(PYTHON) scripts/lef_compare.py $(ABSTRACT_CASE)/before.lef $(ABSTRACT_CASE)/reordered.lef
	$(call expect_failure,$@,$(PYTHON) scripts/lef_compare.py $(ABSTRACT_CASE)/before.lef $(ABSTRACT_CASE)/moved.lef,$(METAL_CHECKS)/abstract_case.log,$(ABSTRACT_CASE)/expected_failures.txt)



# Setup at SS and hold at FF of every path through the used spares, on sign-off's extracted wires
METAL_PATHS_SPEF ?= $(SIGNOFF_OUT)/metal/parasitics

# $(1) corner
define run_metal_paths
	@MXE_PATHS_CORNER=$(1) MXE_PATHS_OUT=$(abspath $(METAL_CHECKS))/paths_$(1).csv \
	MXE_PATHS_DB=$(METAL_RESULTS)/6_final.odb MXE_PATHS_SPEF=$(METAL_PATHS_SPEF)/$(1).spef \
	MXE_PATHS_SDC=$(abspath constraints/mxe_func.sdc) MXE_PATHS_LIST=$(METAL_LIST) MXE_PATHS_LIBS="$(call view_libs,$(1))" \
	$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/metal_paths.tcl > $(METAL_CHECKS)/paths_$(1).log 2>&1 \
	  || { tail -5 $(METAL_CHECKS)/paths_$(1).log; exit 1; }
	@grep '^metal_paths' $(METAL_CHECKS)/paths_$(1).log

endef

.PHONY: metal-paths

metal-paths: VIEW_LIB_DIR = $(KIT_LATE_LIB)
metal-paths:
	@mkdir -p $(METAL_CHECKS)
	$(foreach corner,SS FF,$(call run_metal_paths,$(corner)))
	@column -s, -t $(METAL_CHECKS)/paths_SS.csv $(METAL_CHECKS)/paths_FF.csv

# Each bad change must stop the metal script with its message
METAL_CASE := tests/cases/metal_bad

.PHONY: check-metal-case

check-metal-case:
	@mkdir -p $(METAL_CHECKS)/case
	@missed=0; while IFS= read -r line; do \
	  script=$${line%%: *}; message=$${line#*: }; log=$(METAL_CHECKS)/case/$${script%.tcl}.log; \
	  status=0; MXE_METAL_OUT=$(abspath $(METAL_CHECKS))/case MXE_METAL_LEFS="$(METAL_LEFS)" \
	  MXE_METAL_BASE=$(BASE_ECO_RESULTS)/6_final.def MXE_METAL_CHANGE=$(METAL_CASE)/$$script \
	  MXE_METAL_LIST=$(METAL_CASE)/list.csv \
	  $(PNR_EXE) -no_splash -threads 1 -exit $(FLOW_DIR)/metal.tcl > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$@: FAIL, $$script passed"; missed=1; \
	  elif grep -qF "$$message" $$log; then echo "$@: $$script stopped with '$$message'"; \
	  else echo "$@: FAIL, $$script stopped without '$$message', see $$log"; missed=1; fi; \
	done < $(METAL_CASE)/expected_failures.txt; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "$@: PASS, every bad change was refused"

# The splice refuses a routed change that defines other vias or lacks a changed net
SPLICE_CASE := $(METAL_CASE)/splice

.PHONY: check-metal-splice-case

check-metal-splice-case:
	@mkdir -p $(METAL_CHECKS)/splice_case
	@$(PYTHON) scripts/metal_splice.py --base $(SPLICE_CASE)/base.def --routed $(SPLICE_CASE)/routed.def \
	  --changed $(SPLICE_CASE)/changed.txt --out $(METAL_CHECKS)/splice_case/good.def --report $(METAL_CHECKS)/splice_case/good.csv
	@missed=0; while IFS= read -r line; do \
	  inputs=$${line%%: *}; message=$${line#*: }; set -- $$inputs; log=$(METAL_CHECKS)/splice_case/$${1%.def}_$${2%.txt}.log; \
	  status=0; $(PYTHON) scripts/metal_splice.py --base $(SPLICE_CASE)/base.def --routed $(SPLICE_CASE)/$$1 \
	    --changed $(SPLICE_CASE)/$$2 --out $(METAL_CHECKS)/splice_case/bad.def --report $(METAL_CHECKS)/splice_case/bad.csv \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$@: FAIL, $$inputs ended with status $$status, not 1"; missed=1; \
	  elif grep -qF "FAIL, $$message" $$log; then echo "$@: $$inputs refused: $$message"; \
	  else echo "$@: FAIL, $$inputs refused without '$$message', see $$log"; missed=1; fi; \
	done < $(SPLICE_CASE)/expected_failures.txt; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "$@: PASS, the good change was spliced and both bad ones refused"

# Picture of the change: the spares it uses in red and the nets it routed in blue
METAL_PICTURE := $(METAL_WORK)/mxe_metal.png
BASE_FLOORPLAN := $(BASE_DIR)/build/flow/floorplan/mxe_floorplan.tcl

.PHONY: picture-metal

picture-metal: $(METAL_PICTURE)

$(METAL_PICTURE): $(METAL_RESULTS)/6_final.def $(METAL_LIST) $(FLOW_ROOT)/scripts/spare_picture.py
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/spare_picture.py $< --output $@ \
		--used $(METAL_LIST) --nets $(METAL_CHANGES)/changed_nets.txt \
		--keepout $$(sed -n 's/^set ::mxe_keepout {\(.*\)}/\1/p' $(BASE_FLOORPLAN)) \
		--lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
