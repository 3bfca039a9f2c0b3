include = ["signoff/llb_bridge_fast.limits.toml", "signoff/llb_bridge.common.toml"]
design = "build/fast/design.json"

[files]
synth = "build/fast/synth/llb_bridge.v"
def = "build/fast/llb_bridge.def"
gds = "build/fast/llb_bridge.gds"

# MODES
# The speed grade's constraints, at a core period of 0.800 ns.
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# CORNERS
# As the compact derivative: the updated kit from synthesis on, so every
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
