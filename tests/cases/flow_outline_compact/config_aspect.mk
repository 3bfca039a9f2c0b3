# Compact settings with a core 2.5 times as wide as it is high.
export CORE_UTILIZATION  = 65
export CORE_ASPECT_RATIO = 0.4
export MACRO_CHANNEL     = 4.32
export MUX_REACH         = 60
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
export POWER_LAYERS      = M1 M2 M5 M6 M7 M8 M9
export SCAN_CHAIN_PORTS  = 32
export SCAN_CHAIN_RANGES = core_clk:0-20 phy_clk:21-30 ring_clk:31-31
export SCAN_MAX_LENGTH   = 400
export SCAN_LEAF_FANOUT  = 24
