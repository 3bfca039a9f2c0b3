# CLOCKS
# The tester runs every clock at 100 MHz. The clocks stay unrelated.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name phy_clk -period 10000 [get_ports phy_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks phy_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk phy_clk ring_clk}]

# TEST CONTROLS
# Scan shift is on: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on: the reset pins drive the synchronizers' output stages.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only, so its delays are derated
# by 10% either way and its setup and hold requirements grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Port delays count from the mean clock arrival at the registers. Every port
# has half of its 10 ns clock outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set phy [at_mean_arrival phy_clk]
set ring [at_mean_arrival ring_clk]

# CORE CLOCK: ISP AND CAMERA-CONTROL FABRIC
set core_inputs [get_ports -filter "direction == input" {isp_* cam_*}]
set core_outputs [get_ports -filter "direction == output" {isp_* cam_*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PHY CLOCK: LANES
set_input_delay {*}$phy -max 5000 [get_ports phy_rx_*]
set_input_delay {*}$phy -min 0 [get_ports phy_rx_*]
set_output_delay {*}$phy -max 5000 [get_ports phy_tx_*]
set_output_delay {*}$phy -min 0 [get_ports phy_tx_*]

# RING CLOCK: REGISTER RING
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# TEST PORTS
# scan_en and test_mode reach every domain, so they take a delay from each
# clock. A chain stays in one domain: chains 0 to 20 hold core flops, 21 to
# 30 PHY flops and 31 the ring flops.
foreach clock [list $core $phy $ring] {
    set_input_delay {*}$clock -max 5000 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$clock -min 0 -add_delay [get_ports {scan_en test_mode}]
}

foreach {clock first last} [list $core 0 20 $phy 21 30 $ring 31 31] {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$clock -max 5000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$clock -max 5000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# RESETS
# In test mode each reset pin drives the output stages of its synchronizers
# in every domain that it reaches, as a timed input of each of their clocks.
foreach {port clocks} [list core_rst_n [list $core $phy $ring] phy_rst_n [list $core $phy] ring_rst_n [list $core $ring]] {
    foreach clock $clocks {
        set_input_delay {*}$clock -max 5000 -add_delay [get_ports $port]
        set_input_delay {*}$clock -min 0 -add_delay [get_ports $port]
    }
}

# The same pins clear the release chains asynchronously. With the tester
# driving them against the shift clocks, the clear is checked for recovery
# and removal against those input delays, so no bound is set here.

# A delay against one clock says nothing of a flop on another, since the
# clocks are unrelated. Hold and removal from a reset pin are checked only
# against the clock of its own input delay, as for every other crossing.
foreach launch {core_clk phy_clk ring_clk} {
    foreach capture {core_clk phy_clk ring_clk} {
        if {$launch ne $capture} {
            set_false_path -hold -from [get_clocks $launch] -through [get_ports {core_rst_n phy_rst_n ring_rst_n}] -to [get_clocks $capture]
        }
    }
}

# CROSSINGS: RECEIVE LANE FIFOS, PHY TO CORE
# The same wires as in functional mode, so the same bounds, in ps of the
# functional core period.
# Gray write pointer into the core-side synchronizer. A pointer can step in
# every cycle of its own clock, so the shortest time between two steps is one
# core period. Bounded to that, a sample never mixes two steps.
set_max_delay 800 -ignore_clock_latency -from [get_cells g_rx_lane*.u_deskew_fifo.write_gray*] -to [get_cells g_rx_lane*.u_deskew_fifo.u_write_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells g_rx_lane*.u_deskew_fifo.write_gray*] -to [get_cells g_rx_lane*.u_deskew_fifo.u_write_sync.capture*]

# Gray fetch pointer into the PHY-side synchronizer, bounded as above.
set_max_delay 800 -ignore_clock_latency -from [get_cells g_rx_lane*.u_deskew_fifo.fetch_gray*] -to [get_cells g_rx_lane*.u_deskew_fifo.u_fetch_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells g_rx_lane*.u_deskew_fifo.fetch_gray*] -to [get_cells g_rx_lane*.u_deskew_fifo.u_fetch_sync.capture*]

# An entry is read into the head register only after its write pointer has
# passed the two-stage synchronizer, so it has been stable for two core
# cycles. One core period leaves a cycle of margin. The bound ends at the
# reading clock, which leaves the scan path behind each entry flop timed.
set_max_delay 800 -ignore_clock_latency -from [get_cells g_rx_lane*.u_deskew_fifo.g_entry*.word*] -to [get_clocks core_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells g_rx_lane*.u_deskew_fifo.g_entry*.word*] -to [get_clocks core_clk]

# CROSSINGS: TRANSMIT LANE FIFOS, CORE TO PHY
# Gray write pointer into the PHY-side synchronizer, bounded as the receive pointers.
set_max_delay 800 -ignore_clock_latency -from [get_cells g_tx_lane*.u_tx_lane_fifo.write_gray*] -to [get_cells g_tx_lane*.u_tx_lane_fifo.u_write_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells g_tx_lane*.u_tx_lane_fifo.write_gray*] -to [get_cells g_tx_lane*.u_tx_lane_fifo.u_write_sync.capture*]

# Gray read pointer into the core-side synchronizer, bounded as above.
set_max_delay 800 -ignore_clock_latency -from [get_cells g_tx_lane*.u_tx_lane_fifo.read_gray*] -to [get_cells g_tx_lane*.u_tx_lane_fifo.u_read_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells g_tx_lane*.u_tx_lane_fifo.read_gray*] -to [get_cells g_tx_lane*.u_tx_lane_fifo.u_read_sync.capture*]

# The PHY side takes an entry only after its write pointer has passed the
# synchronizer, two PHY cycles after the write. Bounded as the pointers.
set_max_delay 800 -ignore_clock_latency -from [get_cells g_tx_lane*.u_tx_lane_fifo.g_entry*.word*] -to [get_clocks phy_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells g_tx_lane*.u_tx_lane_fifo.g_entry*.word*] -to [get_clocks phy_clk]

# CROSSINGS: CONFIGURATION, RING TO CORE
# Request and acknowledge toggles into their synchronizers. One core period
# keeps each toggle ahead of the held word that it announces.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_regs.u_config_crossing.request*] -to [get_cells u_regs.u_config_crossing.u_request_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.u_config_crossing.request*] -to [get_cells u_regs.u_config_crossing.u_request_sync.capture*]
# Acknowledge toggle back to the ring side, bounded as the request.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_regs.u_config_crossing.acknowledge*] -to [get_cells u_regs.u_config_crossing.u_acknowledge_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.u_config_crossing.acknowledge*] -to [get_cells u_regs.u_config_crossing.u_acknowledge_sync.capture*]

# The held word is loaded two synchronizer stages after its request toggle,
# so it needs less than two core periods. One period leaves margin.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_regs.u_config_crossing.held*] -to [get_clocks core_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.u_config_crossing.held*] -to [get_clocks core_clk]

# CROSSINGS: STATUS, CORE TO RING
# Request and acknowledge toggles, bounded as the configuration toggles.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_regs.u_status_crossing.request*] -to [get_cells u_regs.u_status_crossing.u_request_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.u_status_crossing.request*] -to [get_cells u_regs.u_status_crossing.u_request_sync.capture*]
# Acknowledge toggle back to the core side.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_regs.u_status_crossing.acknowledge*] -to [get_cells u_regs.u_status_crossing.u_acknowledge_sync.capture*]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.u_status_crossing.acknowledge*] -to [get_cells u_regs.u_status_crossing.u_acknowledge_sync.capture*]

# The held snapshot is loaded two ring cycles after its toggle. One core
# period is far inside that and keeps every crossing to one bound.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_regs.u_status_crossing.held*] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.u_status_crossing.held*] -to [get_clocks ring_clk]
