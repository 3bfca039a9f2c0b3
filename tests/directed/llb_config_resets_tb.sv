// Directed test: the configuration across a ring reset and a core reset close together.
`timescale 1ns/1ps

module llb_config_resets_tb;

  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime RESET_LOW   = 40.0;

  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_LINK_STATUS    = 8'h03;

  localparam logic [15:0] CONTROL_RESET = 16'h0001;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;

  // 2,304 issued rows of the quiet period at four core cycles each, the
  // status copy age of 64 ring cycles and some margin
  localparam realtime QUIET_WAIT = 2304 * 4 * CORE_PERIOD + 64 * RING_PERIOD + 500.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic phy_clk  = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #(0.3);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.1);
    forever #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;
  end

  initial begin
    #(2.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         phy_rst_n  = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         isp_valid;
  logic [63:0]  isp_data;
  logic [7:0]   isp_keep;
  logic         isp_last;
  logic         isp_tc;
  logic         isp_error;
  logic         cam_ready;
  logic [127:0] phy_tx_data;
  logic [15:0]  phy_tx_ctrl;
  logic [3:0]   phy_tx_valid;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [31:0]  scan_out;

  llb_bridge dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_clk        (phy_clk),
    .phy_rst_n      (phy_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .isp_valid      (isp_valid),
    .isp_ready      (1'b1),
    .isp_data       (isp_data),
    .isp_keep       (isp_keep),
    .isp_last       (isp_last),
    .isp_tc         (isp_tc),
    .isp_error      (isp_error),
    .cam_valid      (1'b0),
    .cam_ready      (cam_ready),
    .cam_data       (64'd0),
    .cam_keep       (8'd0),
    .cam_last       (1'b0),
    .cam_tc         (1'b0),
    .phy_rx_data    (128'd0),
    .phy_rx_ctrl    (16'd0),
    .phy_rx_valid   (4'd0),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_ctrl    (phy_tx_ctrl),
    .phy_tx_valid   (phy_tx_valid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // RING ACCESS
  // The bridge is the only node, so every transaction has hop count 0.
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] value,
                             output logic [15:0] result);
    logic [15:0] header;
    header = {write, 1'b0, 6'd0, address};
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_data  = value;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== (header | 16'h4000)) begin
      fail($sformatf("ring access to %02x: header back as %b/%04x", address, ring_out_valid, ring_out_data));
    end
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring access to %02x: no data flit back", address));
    end
    result = ring_out_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    ring_access(1'b1, address, value, ignored);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'h0000, value);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // CORE CONFIGURATION
  // Every value that the core takes must be a reset value or one written.
  logic [15:0] timeouts_written [$];
  logic [16:0] core_config_last;
  bit          core_monitor;
  string       trial_name;

  always @(negedge core_clk) begin
    if (core_monitor && {dut.cfg_link_enable, dut.cfg_replay_timeout} !== core_config_last) begin
      core_config_last = {dut.cfg_link_enable, dut.cfg_replay_timeout};
      if (dut.cfg_link_enable !== 1'b1) begin
        fail($sformatf("%s: core link enable became %b, written 1, reset value 1", trial_name, dut.cfg_link_enable));
      end
      if (dut.cfg_replay_timeout !== TIMEOUT_RESET && !(dut.cfg_replay_timeout inside {timeouts_written})) begin
        fail($sformatf("%s: core replay timeout became %04x, neither written nor the reset value", trial_name,
                       dut.cfg_replay_timeout));
      end
    end
  end

  // ONE TRIAL
  // The first reset falls 3 ns after a ring edge. The second falls a gap
  // after the first one rises, so the sweep over the gap moves it across
  // the ring and core edges at which the first reset is released.
  int zero_outcomes;
  int written_outcomes;
  int reset_outcomes;

  task automatic trial(input int index, input bit ring_first, input realtime gap);
    logic [15:0] timeout;
    logic [15:0] control_read;
    logic [15:0] timeout_read;
    logic [15:0] status_read;
    string       name;
    name    = $sformatf("trial %0d (%s reset first, second %0.1f ns after it rises)", index,
                        ring_first ? "ring" : "core", gap);
    timeout = 16'h0040 + 16'(4 * index);
    timeouts_written.push_back(timeout);
    trial_name = name;

    // Both resets together start every trial from the reset values.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LOW);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(20);

    ring_write(REG_REPLAY_TIMEOUT, timeout);
    ring_write(REG_CONTROL, 16'h0001);
    wait_ring(100);

    @(posedge ring_clk);
    #(3.0);
    if (ring_first) ring_rst_n = 1'b0;
    else core_rst_n = 1'b0;
    #(RESET_LOW);
    if (ring_first) ring_rst_n = 1'b1;
    else core_rst_n = 1'b1;
    #(gap);
    if (ring_first) core_rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    #(RESET_LOW);
    if (ring_first) core_rst_n = 1'b1;
    else ring_rst_n = 1'b1;

    wait_ring(200);
    ring_read(REG_CONTROL, control_read);
    ring_read(REG_REPLAY_TIMEOUT, timeout_read);

    // Both resets "may assert at any time, in any order", the ring copy is
    // kept across the core reset and reloaded from the core after the ring
    // reset. Reset values are taken where the second reset comes before the
    // written values have moved back to the ring copy.
    if (control_read !== 16'h0001) begin
      fail($sformatf("%s: CONTROL reads %04x, written 0001, reset value %04x", name, control_read, CONTROL_RESET));
    end
    if (timeout_read === timeout) begin
      written_outcomes++;
    end
    else if (timeout_read === TIMEOUT_RESET) begin
      reset_outcomes++;
    end
    else begin
      fail($sformatf("%s: REPLAY_TIMEOUT reads %04x, written %04x, reset value %04x", name, timeout_read,
                     timeout, TIMEOUT_RESET));
    end
    if (control_read === 16'h0000 && timeout_read === 16'h0000) zero_outcomes++;

    // Reads return the configuration in use.
    if ({15'd0, dut.cfg_link_enable} !== control_read || dut.cfg_replay_timeout !== timeout_read) begin
      fail($sformatf("%s: core uses CONTROL %b REPLAY_TIMEOUT %04x, ring reads %04x %04x", name,
                     dut.cfg_link_enable, dut.cfg_replay_timeout, control_read, timeout_read));
    end

    // With link enable 1 the link leaves DOWN once the quiet period after
    // the core reset has passed. No partner is connected, so it stays in
    // TRAIN without lock.
    #(QUIET_WAIT - 200 * RING_PERIOD);
    ring_read(REG_LINK_STATUS, status_read);
    if (status_read !== 16'h0001) begin
      fail($sformatf("%s: LINK_STATUS reads %04x after the quiet period, expected 0001 (TRAIN, not locked)",
                     name, status_read));
    end
  endtask

  // WATCHDOG
  initial begin
    #(5_000_000.0);
    $display("FAIL llb_config_resets_tb: watchdog");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    int index;
    logic [15:0] value;

    #(50.0);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(20);
    ring_read(8'h00, value);
    if (value !== 16'h4C42) fail($sformatf("ID reads %04x", value));
    core_config_last = {dut.cfg_link_enable, dut.cfg_replay_timeout};
    trial_name       = "power-on";
    core_monitor     = 1'b1;

    index = 0;

    // Ring reset first, the core reset 20 to 60 ns after it rises
    for (int step = 0; step <= 80; step++) begin
      trial(index, 1'b1, 20.0 + 0.5 * step);
      index++;
    end

    // Core reset first, and either order five or more ring cycles apart
    for (int step = 0; step <= 40; step += 4) begin
      trial(index, 1'b0, 20.0 + 0.5 * step);
      index++;
    end
    trial(index, 1'b1, 50.0);
    index++;
    trial(index, 1'b1, 75.0);
    index++;
    trial(index, 1'b0, 75.0);
    index++;

    $display("%0d trials: REPLAY_TIMEOUT written value %0d, reset value %0d, CONTROL and REPLAY_TIMEOUT 0 %0d",
             index, written_outcomes, reset_outcomes, zero_outcomes);
    if (errors == 0) begin
      $display("PASS llb_config_resets_tb");
      $finish;
    end
    $display("FAIL llb_config_resets_tb: %0d errors", errors);
    $fatal(1, "%0d errors", errors);
  end

endmodule
