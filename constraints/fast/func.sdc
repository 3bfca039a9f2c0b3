# CLOCKS
# Speed grade: the core clock at 1.25 GHz, the PHY and ring clocks as the product.
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name phy_clk -period 3430 [get_ports phy_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks phy_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk phy_clk ring_clk}]

# TEST CONTROLS
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every reset is released by its synchronizer.
set_case_analysis 0 [get_ports test_mode]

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

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set phy [at_mean_arrival phy_clk]
set ring [at_mean_arrival ring_clk]

# CORE CLOCK: ISP
# The ISP runs on the core clock and keeps 65% of the period outside.
set isp_inputs [get_ports -filter "direction == input" isp_*]
set isp_outputs [get_ports -filter "direction == output" isp_*]
set_input_delay {*}$core -max 520 $isp_inputs
set_input_delay {*}$core -min 0 $isp_inputs
set_output_delay {*}$core -max 520 $isp_outputs
set_output_delay {*}$core -min 0 $isp_outputs

# CORE CLOCK: CAMERA-CONTROL FABRIC
# The fabric keeps the product's share of the period outside (410 of 909 ps).
set cam_inputs [get_ports -filter "direction == input" cam_*]
set cam_outputs [get_ports -filter "direction == output" cam_*]
set_input_delay {*}$core -max 361 $cam_inputs
set_input_delay {*}$core -min 0 $cam_inputs
set_output_delay {*}$core -max 361 $cam_outputs
set_output_delay {*}$core -min 0 $cam_outputs

# PHY CLOCK: LANES
set_input_delay {*}$phy -max 1370 [get_ports phy_rx_*]
set_input_delay {*}$phy -min 0 [get_ports phy_rx_*]
set_output_delay {*}$phy -max 1370 [get_ports phy_tx_*]
set_output_delay {*}$phy -min 0 [get_ports phy_tx_*]

# RING CLOCK: REGISTER RING
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# TEST PORTS
# Half of each period outside, as in the product.
# scan_en and test_mode reach every domain, so they take a delay from each
# clock. A chain stays in one domain: chains 0 to 20 hold core flops, 21 to
# 30 PHY flops and 31 the ring flops.
foreach {clock half} [list $core 400 $phy 1715 $ring 5000] {
    set_input_delay {*}$clock -max $half -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$clock -min 0 -add_delay [get_ports {scan_en test_mode}]
}

foreach {clock half first last} [list $core 400 0 20 $phy 1715 21 30 $ring 5000 31 31] {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$clock -max $half [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$clock -max $half [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# RESETS
# Each reset pin clears its synchronizers asynchronously, and release is
# resynchronized there, so the pin has no timing to its clocks. The bound
# keeps the assertion's spread over the domains within one core cycle, far
# below the shortest reset (14 ns).
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n phy_rst_n ring_rst_n}] -to [get_cells *release_chain*]
# Removal at the synchronizers' clear pins is not needed, for the same reason.
set_false_path -hold -from [get_ports {core_rst_n phy_rst_n ring_rst_n}] -to [get_cells *release_chain*]

# CROSSINGS: RECEIVE LANE FIFOS, PHY TO CORE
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
