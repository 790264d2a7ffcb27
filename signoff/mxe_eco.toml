# Matrix engine sign-off after the kit update
include = ["signoff/mxe.limits.toml", "signoff/mxe_common.toml"]
design = "design.json"

# The synthesized netlist with the ECO's swaps of the banned cells, which the late Liberty lacks
[files]
synth = "build/eco/synth/mxe.v"
def = "build/eco/results/asap7/mxe/eco/6_final.def"
gds = "build/eco/results/asap7/mxe/eco/6_final.gds"

# Late kit views in every Vt, from make kit-late
[[corner]]
name = "SS"
lib = ["build/kit_late/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit_late/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_late/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit_late/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_late/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit_late/rcx_patterns.rules"

# The ECO swaps, resizes and adds buffers on the first close's routed layout. The start is
# its DEF, because the open tools of sign-off cannot read the router's database. logic is
# left out: the start's banned cells have no function in the late Liberty, so every cone
# behind them reads as changed. equiv and rtl prove the ECO's logic instead.
[frozen]
start = "build/flow/results/asap7/mxe/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
