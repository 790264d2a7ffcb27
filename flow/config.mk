# Matrix engine layout settings

export DESIGN_NAME = mxe
export DESIGN_NICKNAME = mxe
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(dir $(DESIGN_CONFIG))../build/synth/mxe.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/mxe_flow.sdc

# Libraries: every Vt that synthesis may pick, and the SRAMs at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Layer values and tool settings, read as each stage loads the design
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))stage_setup.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))outline.tcl
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_TAPCELL_TCL = $(dir $(DESIGN_CONFIG))keepout.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))floorplan_checks.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))placed.tcl

# Clock tree; timing repair follows in the hook, once the constraints are read again.
# BUFx12f, BUFx16f and BUFx24 are left out of the tree, since a later kit release bars them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))post_cts.tcl
export HOLD_SLACK_MARGIN = 7
export SETUP_SLACK_MARGIN = 25

# Clock nets split where their sinks lie across the keep-out, and spare flops hung on the
# finished tree (flow/clock_keepout.tcl, flow/spare_clocks.tcl)
export MXE_KEEPOUT_SPLIT = 1
export MXE_SPARES_AFTER_TREE = 1

# Signal routing on M2 to M7, with M1 for pin access. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_routed.tcl

# Clock leaves whose flops arrive further than this from the mean at SS change flavour, on the
# global routes and again on the extracted wires (flow/clock_balance.tcl)
export MXE_LEAF_BALANCE_PS = 4
export POST_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))detail_routed.tcl

# Final report on extracted wires, with the cell counts
export POST_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))final_checks.tcl
