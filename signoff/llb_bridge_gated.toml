include = ["signoff/llb_bridge.limits.toml", "signoff/llb_bridge.common.toml", "signoff/llb_bridge.modes.toml"]
design = "build/gated/design.json"

[files]
synth = "build/gated/synth/llb_bridge.v"
def = "build/gated/llb_bridge.def"
gds = "build/gated/llb_bridge.gds"

# CORNERS
# The gates go onto the kit-update ECO database, so every corner is
# extracted with the updated rules.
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

# FROZEN DATABASE
# The buffer at each of the 36 macro clock pins gives way to one clock gate
# (ICGx5) at its site, and the stage ahead of them is advanced. Ports, pin
# shapes and order and the outline stay.
[frozen]
start = "build/eco/llb_bridge.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the clock-gating ECO changes the clock tree at the macro leaves only, with the gates' enable nets and their neighbours' sites"

# POWER AND CHANGED INSTANCES
[[goal]]
figure = "power_mw"
max = 105

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
