# Matrix engine sign-off of metal revision 1, on the tape-out database of release 1.3
include = ["signoff/mxe.limits.toml", "signoff/mxe_common.toml"]
design = "design.json"

# The changed RTL synthesized with the late kit
[files]
synth = "build/metal/synth/mxe.v"
def = "build/metal/results/asap7/mxe/metal/6_final.def"
gds = "build/metal/results/asap7/mxe/metal/6_final.gds"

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

# The spare flop that holds drain_wait for the status handshake
[[crossing]]
scheme = "qualified"
from = ["spare_g09_flop_1"]
reason = "the spare flop holds STATUS bit 4 like the other bits of u_cdc_status.main_holding: it loads only while the handshake is idle, and the ring side takes it on the synchronized request"

# Only metal above the base layers changes: every cell, the clock tree, the pins and the outline
# stay as in the ECO layout of release 1.3, and the changed nets are routed on M2 to M7
[frozen]
start = "build/base/build/eco/results/asap7/mxe/eco/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# The change's three new registers are spare flops under the spares' names. equiv proves them
# against the resynthesized RTL, whose registers take those names (flow/metal_rev1_registers.csv);
# the comparison with the RTL itself cannot pair them by name.
[[retimed]]
registers = ["u_issue.sticky[3]", "u_cdc_status.main_holding[3]", "u_cdc_status.ring_sticky[3]"]
reason = "metal revision 1 holds STATUS bit 4 in the spare flops spare_g14_flop_0, spare_g09_flop_1 and spare_ring_ring_flop_0, which keep their names in metal; equiv proves them register by register against the resynthesized RTL with the same names"
