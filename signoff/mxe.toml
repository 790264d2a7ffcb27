# Matrix engine sign-off
include = ["signoff/mxe.limits.toml", "signoff/mxe_common.toml"]
design = "design.json"

[files]
synth = "build/synth/mxe.v"
def = "build/flow/results/asap7/mxe/base/6_final.def"
gds = "build/flow/results/asap7/mxe/base/6_final.gds"
