include = ["signoff/llb_bridge.limits.toml", "signoff/llb_bridge.common.toml", "signoff/llb_bridge.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/llb_bridge.v"
def = "build/eco/llb_bridge.def"
gds = "build/eco/llb_bridge.gds"

# CORNERS
# The kit update adds 12% of wire capacitance per unit length on M2 and M3
# and 8% on M4 and M5. Every corner is extracted with the updated rules,
# which the kit-update script writes from the kit's own.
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
# The ECO resizes and replaces cells and repairs timing on the routed frozen
# database. Ports, pin shapes and order, outline and the clock tree stay.
[frozen]
start = "build/flow/llb_bridge.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit-update ECO changes logic cells and their wires only"

# CHANGED INSTANCES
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
