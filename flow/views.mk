# Hand-off views of a routed layout

# The first close by default; VIEW_RESULTS and VIEW_OUT name another routed layout, such as the ECO's
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_OUT ?= $(BUILD)/views/base
VIEW_CORNERS := SS TT FF

# Kit views of one corner, in every Vt, with the SRAM models
VIEW_LIB_DIR ?= $(KIT_LIB_DIR)
view_libs = $(foreach vt,LVT RVT SLVT, \
  $(VIEW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

# The ECO keeps the first close's chains and writes no chain files, so its views take them from there
VIEW_SCAN_RESULTS ?= $(VIEW_RESULTS)

VIEW_FILES := $(addprefix $(VIEW_OUT)/,mxe.odb mxe.gds mxe.def mxe.v mxe.spef mxe.lef mxe_func.sdc mxe_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),mxe_$(corner).lib) mxe_pins.csv scan_chains.txt scan_order.txt)

.PHONY: views views-eco clock-tree
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEW_OUT)"

# The same views of the ECO's routed layout, timed with the late kit
views-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) views VIEW_RESULTS=$(ECO_RESULTS) VIEW_OUT=$(BUILD)/views/eco VIEW_LIB_DIR=$(KIT_LATE_LIB) \
	  VIEW_SCAN_RESULTS=$(FLOW_RESULTS)

# Run one step of flow/views.tcl
# $(1) step, $(2) corner, $(3) SDC, $(4) log
define run_view_step
	@mkdir -p $(VIEW_OUT)
	MXE_VIEW_OUT=$(abspath $(VIEW_OUT)) MXE_VIEW_STEP=$(1) MXE_VIEW_CORNER=$(2) \
	MXE_VIEW_DB=$(VIEW_RESULTS)/6_final.odb MXE_VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
	MXE_VIEW_SDC=$(3) MXE_VIEW_LIBS="$(call view_libs,$(2))" \
	$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) flow/views.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@grep "^views:" $(4)
endef

# Copy the routed database, the layout, the netlist and the parasitics that the final stage wrote
$(VIEW_OUT)/mxe.odb: $(VIEW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.odb $@

$(VIEW_OUT)/mxe.gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_OUT)/mxe.def: $(VIEW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_OUT)/mxe.v: $(VIEW_RESULTS)/6_final.def
	$(call write_layout_netlist,$<,$@)

$(VIEW_OUT)/mxe.spef: $(VIEW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.spef $@

# Abstract, constraints and timing models, each in a session of its own
$(VIEW_OUT)/mxe_full.lef: $(VIEW_RESULTS)/6_final.def flow/views.tcl
	$(call run_view_step,lef,SS,,$@.log)

# The router's abstract covers the whole block on every layer, so open the keep-out on the
# layers that the block leaves empty there, for the monitor that the parent places in it
$(VIEW_OUT)/mxe.lef: $(VIEW_OUT)/mxe_full.lef $(VIEW_OUT)/mxe_pins.csv scripts/abstract_keepout.py
	$(PYTHON) scripts/abstract_keepout.py $< $(VIEW_OUT)/mxe_pins.csv $@

$(VIEW_OUT)/mxe_%.sdc: $(VIEW_RESULTS)/6_final.def flow/views.tcl $(SDC_FILES)
	$(call run_view_step,sdc,SS,$(abspath constraints/mxe_$*.sdc),$@.log)

$(VIEW_OUT)/mxe_%.lib: $(VIEW_RESULTS)/6_final.def flow/views.tcl $(SDC_FILES)
	$(call run_view_step,lib,$*,$(abspath constraints/mxe_view.sdc),$@.log)

# Pin order and keep-out, read from the routed DEF
$(VIEW_OUT)/mxe_pins.csv: $(VIEW_RESULTS)/6_final.def scripts/pin_view.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_view.py $< $@

# Scan chains and their order, the order traced through the view's netlist before it is copied
$(VIEW_OUT)/scan_chains.txt: $(VIEW_SCAN_RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_OUT)/scan_order.txt: $(VIEW_SCAN_RESULTS)/scan_order.txt $(VIEW_SCAN_RESULTS)/scan_chains.txt $(VIEW_OUT)/mxe.v scripts/check_scan.py
	@$(PYTHON) scripts/check_scan.py order --netlist $(VIEW_OUT)/mxe.v --chains $(VIEW_SCAN_RESULTS)/scan_chains.txt \
	  --order $< > $@.log 2>&1 || { cat $@.log; exit 1; }
	@tail -1 $@.log
	cp $< $@

# The view must reject each of these cases for its own fault and for no other
KEEPOUT_CASES := keepout_bad:"M3 wire in the keep-out" keepout_unblocked:"routing blockage over the keep-out" \
	corridor_bad:"M5 wire in the corridor" corridor_unblocked:"no corridor blockage"

.PHONY: views-case
views-case:
	@mkdir -p $(BUILD)/views
	@count=0; for entry in $(KEEPOUT_CASES); do \
	  case=$${entry%%:*}; fault=$${entry#*:}; count=$$((count + 1)); \
	  echo "views-case: writing the view of tests/cases/$$case/mxe.def, which must fail"; \
	  status=0; $(PYTHON) scripts/pin_view.py tests/cases/$$case/mxe.def $(BUILD)/views/$$case.csv \
	    > $(BUILD)/views/$$case.log 2>&1 || status=$$?; cat $(BUILD)/views/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "views-case: FAIL, exit status $$status, not 1"; exit 1; fi; \
	  grep -q "FAIL, .*$$fault" $(BUILD)/views/$$case.log || { echo "views-case: FAIL, '$$fault' was not reported"; exit 1; }; \
	  if grep "FAIL, " $(BUILD)/views/$$case.log | grep -qv -- "$$fault"; then \
	    echo "views-case: FAIL, $$case reported a fault besides '$$fault'"; exit 1; fi; \
	done; \
	echo "views-case: PASS, each of the $$count keep-out and corridor cases was rejected for its own fault alone"

# Clock tree figures of a routed layout, one corner a session
CLOCK_RESULTS ?= $(FLOW_RESULTS)
CLOCK_OUT ?= $(BUILD)/checks/clock_tree
# CLOCK_SPEF=placement measures a database of the tree stage on estimated wires
CLOCK_DB ?= $(CLOCK_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(CLOCK_RESULTS)/6_final.spef
CLOCK_NAMES ?= clk ring_clk
CLOCK_CORNERS := SS FF

# $(1) corner
define run_clock_tree
	@echo "clock-tree: measuring $(1) in $(CLOCK_RESULTS)"
	@MXE_CLOCK_CORNER=$(1) MXE_CLOCK_OUT=$(abspath $(CLOCK_OUT)) MXE_CLOCK_NAMES="$(CLOCK_NAMES)" \
	MXE_CLOCK_DB=$(CLOCK_DB) MXE_CLOCK_SPEF=$(CLOCK_SPEF) MXE_CLOCK_LAYERS=$(FLOW_DIR)/stage_setup.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	MXE_CLOCK_SDC=$(abspath constraints/mxe_func.sdc) MXE_CLOCK_LIBS="$(call view_libs,$(1))" \
	$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_tree.tcl \
	  > $(CLOCK_OUT)/clock_tree_$(1).log 2>&1 || { tail -5 $(CLOCK_OUT)/clock_tree_$(1).log; exit 1; }
	@grep "wrote" $(CLOCK_OUT)/clock_tree_$(1).log

endef

# The database and parasitics are only read, so a missing one stops the target instead of rebuilding the layout
clock-tree: | $(CLOCK_DB) $(filter-out placement,$(CLOCK_SPEF))
	@mkdir -p $(CLOCK_OUT)
	$(foreach corner,$(CLOCK_CORNERS),$(call run_clock_tree,$(corner)))
	@printf "%-9s %-6s %9s %9s %7s %7s %7s %9s %7s %7s\n" clock corner registers earliest mean latest skew late_skew gated widest
	@for corner in $(CLOCK_CORNERS); do for clock in $(CLOCK_NAMES); do \
	  awk -v clock=$$clock -v corner=$$corner ' \
	    $$2 == clock && $$3 == corner && $$4 == "registers" { registers = $$5; earliest = $$7; mean = $$9; latest = $$11; skew = $$13; late = $$15 } \
	    $$2 == clock && $$3 == corner && $$4 == "gated" && $$5 == "registers" { gated = $$14 } \
	    $$2 == clock && $$3 == corner && $$4 == "widest_gate" { widest = $$13 } \
	    END { if (registers == "") { print "clock-tree: FAIL, no figures of " clock " at " corner; exit 1 } \
	      printf "%-9s %-6s %9s %9s %7s %7s %7s %9s %7s %7s\n", clock, corner, registers, earliest, mean, latest, skew, late, \
	        (gated == "" ? "-" : gated), (widest == "" ? "-" : widest) }' $(CLOCK_OUT)/clock_tree_$$corner.rpt || exit 1; \
	done; done
	@echo "clock-tree: times in ps; gated is the spread over all gated flops, widest the largest inside one gate's group"
