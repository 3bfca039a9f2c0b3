# Settings with signals allowed on M8.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.5
export MACRO_CHANNEL     = 4.32
export MUX_REACH         = 60
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M8
export POWER_LAYERS      = M1 M2 M5 M6 M7 M8 M9
export SCAN_CHAIN_PORTS  = 32
export SCAN_CHAIN_RANGES = core_clk:0-23 phy_clk:24-30 ring_clk:31-31
export SCAN_MAX_LENGTH   = 400
export SCAN_LEAF_FANOUT  = 24
