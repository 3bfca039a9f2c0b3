include = ["signoff/llb_bridge_compact.limits.toml", "signoff/llb_bridge.common.toml", "signoff/llb_bridge.modes.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/llb_bridge.v"
def = "build/compact/llb_bridge.def"
gds = "build/compact/llb_bridge.gds"

# CORNERS
# The derivative is built on the updated kit from synthesis on, so every
# corner is extracted with the updated rules.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"
