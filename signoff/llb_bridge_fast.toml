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
