-f tb/bench.f
tb/selftest/llb_bridge.sv
