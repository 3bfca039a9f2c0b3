include = ["signoff/llb_bridge_compact.limits.toml", "signoff/llb_bridge.common.toml", "signoff/llb_bridge.modes.toml"]
design = "build/metal/design.json"

# The frozen check's bad input, a spare moved by one site, is given in
# place of the layout's DEF by -D metal_def=FILE.
[vars]
metal_def = "build/metal/llb_bridge.def"

# The reference of equivalence is the synthesis of the copy with the
# clock-gating and revision patches. The filler pacing patch is the speed
# grade's alone.
[files]
synth = "build/metal/synth/llb_bridge.v"
def = "$metal_def"
gds = "build/metal/llb_bridge.gds"

# CORNERS
# The compact derivative's layout is on the updated kit, so every corner is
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
# A metal-only revision of the compact derivative: spare cells take the
# change, and every cell, filler included, keeps its master and place.
[frozen]
start = "build/compact/llb_bridge.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the revision rewires spare cells in the metal layers and leaves the base layers of the compact derivative as they are"

# CHANGED INSTANCES
# Only the nets whose connections changed may be routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# EXTRA BENCH
# A link partner that checks every transmitted frame, with camera packets at
# full rate, INIT words answered in UP and frames continued across PHY
# resets. It catches two mutants of the repaired RTL's draw that the
# testbench does not reach (rtl/llb_tx_lane_fifo.sv entry 0's write enable,
# the INIT-state term of the entry to UP). The sign-off does not count it
# at a release.
[[extra_bench]]
top = "llb_stream_tb"
files = ["rtl/models/ICGx1_ASAP7_75t_L.sv", "eco/models/ICGx4_ASAP7_75t_L.sv", "eco/models/ICGx5_ASAP7_75t_L.sv",
  "tests/extra/llb_stream_tb.sv"]
plusargs = ["+case=stream", "+case=init_answer", "+case=phy_reset"]
