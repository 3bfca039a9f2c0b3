include = ["signoff/llb_bridge.limits.toml", "signoff/llb_bridge.common.toml", "signoff/llb_bridge.modes.toml"]
design = "design.json"

# The layout's build folder; another one is judged with -D flow=NAME.
[vars]
flow = "flow"

[files]
synth = "build/synth/llb_bridge.v"
def = "build/$flow/llb_bridge.def"
gds = "build/$flow/llb_bridge.gds"
