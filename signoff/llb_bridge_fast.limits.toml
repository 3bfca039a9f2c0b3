kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the corrected planned size, 26,000 synthesized cells

[limits]
ir_drop_pct = 3                # per rail, static

[power]
macro_mw.fakeregfile_128x64 = 4.0   # each SRAM at full access

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[timing]
max_delay_ns = 0.800           # crossing bounds: one core period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800              # 1.25 GHz speed grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["phy_clk"]
modes = ["func"]
period_ns = 3.430              # 291.52 MHz, HS-G4 rate B over 40-bit words
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLOCKS, SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["phy_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["isp_*"]
modes = ["func"]
input_ns = [0.0, 0.520]        # 65% of 0.800 ns: the ISP decodes headers from our ports
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 0.361]        # 45.1% of 0.800 ns, the share of 410 ps at 0.909 ns
output_ns = [0.0, 0.361]

[[timing.port]]
name = ["phy_rx_*", "phy_tx_*"]
modes = ["func"]
input_ns = [0.0, 1.370]
output_ns = [0.0, 1.370]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# PORT BUDGETS, TEST PORTS AND SCAN SHIFT
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_rx_payload_mbps"
min = 33000                    # 88% of the 37,315 Mbit/s lane rate

[[goal]]
figure = "bench_tx_payload_mbps"
min = 33000

# OUTLINE OF THE COMPACT DERIVATIVE, KEPT BY THE SPEED GRADE
[[goal]]
figure = "die_area_um2"
max = 15400                    # about 2:1 at 65% starting utilization

# POWER ON THE WORKLOAD AT 1.25 GHZ, MACRO CLOCKS GATED
[[goal]]
figure = "power_mw"
max = 105
