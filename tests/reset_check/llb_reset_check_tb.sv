`timescale 1ns/1ps

module llb_reset_check_tb;
  import llb_ref_pkg::*;

  // CLOCKS
  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;

  // MINIMUM RESET LENGTHS
  localparam realtime CORE_RESET_MIN = 40.0;
  localparam realtime PHY_RESET_MIN  = 14.0;
  localparam realtime RING_RESET_MIN = 40.0;

  localparam realtime LINK_UP_BOUND  = 15000.0;
  localparam realtime TRAFFIC_TIME   = 1000.0;

  // PORTS
  logic         core_clk;
  logic         phy_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         phy_rst_n;
  logic         ring_rst_n;
  logic         isp_valid;
  logic         isp_ready;
  logic [63:0]  isp_data;
  logic [7:0]   isp_keep;
  logic         isp_last;
  logic         isp_tc;
  logic         isp_error;
  logic         cam_valid;
  logic         cam_ready;
  logic [63:0]  cam_data;
  logic [7:0]   cam_keep;
  logic         cam_last;
  logic         cam_tc;
  logic [127:0] phy_rx_data;
  logic [15:0]  phy_rx_ctrl;
  logic [3:0]   phy_rx_valid;
  logic [127:0] phy_tx_data;
  logic [15:0]  phy_tx_ctrl;
  logic [3:0]   phy_tx_valid;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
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
    .isp_ready      (isp_ready),
    .isp_data       (isp_data),
    .isp_keep       (isp_keep),
    .isp_last       (isp_last),
    .isp_tc         (isp_tc),
    .isp_error      (isp_error),
    .cam_valid      (cam_valid),
    .cam_ready      (cam_ready),
    .cam_data       (cam_data),
    .cam_keep       (cam_keep),
    .cam_last       (cam_last),
    .cam_tc         (cam_tc),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_ctrl    (phy_rx_ctrl),
    .phy_rx_valid   (phy_rx_valid),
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

  llb_partner u_partner (
    .phy_clk  (phy_clk),
    .tx_data  (phy_rx_data),
    .tx_ctrl  (phy_rx_ctrl),
    .tx_valid (phy_rx_valid),
    .rx_data  (phy_tx_data),
    .rx_ctrl  (phy_tx_ctrl),
    .rx_valid (phy_tx_valid)
  );

  llb_cam_driver u_cam (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cam_valid (cam_valid),
    .cam_ready (cam_ready),
    .cam_data  (cam_data),
    .cam_keep  (cam_keep),
    .cam_last  (cam_last),
    .cam_tc    (cam_tc)
  );

  llb_isp_monitor u_isp (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .isp_valid (isp_valid),
    .isp_ready (isp_ready),
    .isp_data  (isp_data),
    .isp_keep  (isp_keep),
    .isp_last  (isp_last),
    .isp_tc    (isp_tc),
    .isp_error (isp_error)
  );

  llb_ring_master u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int unsigned seed;
  llb_random   random;
  string       step = "power-on";
  string       fault;
  realtime     core_period;

  task automatic run_clock(ref logic clock, input realtime period, input realtime phase);
    clock = 0;
    #(phase);
    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  endtask

  // OBSERVED OUTPUTS
  // The bad input of the check: isp_keep taken through a register without
  // reset that loads only with isp_valid, as a design would that left that
  // output register out of its reset.
  logic [7:0] keep_unreset;
  logic [7:0] keep_seen;

  always @(posedge core_clk)
    if (isp_valid === 1'b1)
      keep_unreset <= isp_keep;

  assign keep_seen = fault == "isp_keep_unreset" ? keep_unreset : isp_keep;

  // CHECKS
  // A domain's outputs are checked on every edge of its clock once the
  // power-on reset has had its effect there, on the fourth edge after the
  // pin fell, and from then on through every later reset.
  int  core_edges;
  int  phy_edges;
  int  ring_edges;
  bit  core_checked;
  bit  phy_checked;
  bit  ring_checked;
  string unknown_before_reset;
  int  failures;

  realtime core_fall_time = -1.0;
  realtime phy_fall_time  = -1.0;
  realtime ring_fall_time = -1.0;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  always @(posedge core_rst_n)
    core_fall_time = -1.0;

  always @(negedge phy_rst_n)
    phy_fall_time = $realtime;

  always @(posedge phy_rst_n)
    phy_fall_time = -1.0;

  always @(negedge ring_rst_n)
    ring_fall_time = $realtime;

  always @(posedge ring_rst_n)
    ring_fall_time = -1.0;

  always @(posedge core_clk)
    core_edges <= reset_edges_after(core_edges, core_rst_n, core_fall_time, $realtime);

  always @(posedge phy_clk)
    phy_edges <= reset_edges_after(phy_edges, phy_rst_n, phy_fall_time, $realtime);

  always @(posedge ring_clk)
    ring_edges <= reset_edges_after(ring_edges, ring_rst_n, ring_fall_time, $realtime);

  // Each output is reported once in each step.
  string reported[string];

  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists(name) || reported[name] != step)
        fail($sformatf("%s: %s is %0h", step, name, value));
      reported[name] = step;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_edges >= RESET_EDGES)
      core_checked = 1;
    if (core_checked) begin
      check_known("isp_valid", isp_valid);
      check_known("isp_last", isp_last);
      check_known("isp_tc", isp_tc);
      check_known("isp_error", isp_error);
      check_known("isp_keep", keep_seen);
      check_known("cam_ready", cam_ready);
      check_known("scan_out", scan_out);
    end
  end

  always @(posedge phy_clk) begin
    if (phy_edges >= RESET_EDGES)
      phy_checked = 1;
    if (phy_checked) begin
      check_known("phy_tx_valid", phy_tx_valid);
      check_known("phy_tx_ctrl", phy_tx_ctrl);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= RESET_EDGES)
      ring_checked = 1;
    if (ring_checked)
      check_known("ring_out_valid", ring_out_valid);
  end

  // Shows that the run starts from unknown state: some control output must
  // be unknown before the first reset.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(isp_valid))      names = {names, " isp_valid"};
    if ($isunknown(isp_last))       names = {names, " isp_last"};
    if ($isunknown(isp_tc))         names = {names, " isp_tc"};
    if ($isunknown(isp_error))      names = {names, " isp_error"};
    if ($isunknown(keep_seen))      names = {names, " isp_keep"};
    if ($isunknown(cam_ready))      names = {names, " cam_ready"};
    if ($isunknown(phy_tx_valid))   names = {names, " phy_tx_valid"};
    if ($isunknown(phy_tx_ctrl))    names = {names, " phy_tx_ctrl"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(scan_out))       names = {names, " scan_out"};
    return names;
  endfunction

  // STEPS
  task automatic wait_link_up();
    int      controls_before;
    realtime start;
    controls_before = u_partner.link.controls_received;
    start = $realtime;
    while (!(u_partner.link.state == LINK_UP && u_partner.link.controls_received > controls_before)) begin
      @(posedge phy_clk);
      if ($realtime - start > LINK_UP_BOUND) begin
        fail($sformatf("%s: link not up after %0.0f ns, so the next reset is not in mid-traffic", step, LINK_UP_BOUND));
        return;
      end
    end
  endtask

  task automatic traffic(bit on);
    for (int c = 0; c < 2; c++) begin
      u_cam.enable[c]               = on;
      u_partner.source_enable[c]    = on;
    end
  endtask

  // With isp_ready held low a word must be waiting at the port when the
  // reset comes, or the case is not covered.
  task automatic hold_isp_word();
    realtime start;
    u_isp.ready_percent = 0;
    start = $realtime;
    while (isp_valid !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: no word waiting at the ISP port with isp_ready low", step));
        return;
      end
    end
  endtask

  task automatic apply(bit core, bit phy, bit ring);
    int failures_before;
    failures_before = failures;
    if (core) begin
      u_partner.to_isp.mark_may_lose();
      u_partner.from_cam.mark_may_lose();
    end
    fork
      if (core) begin
        core_rst_n = 0;
        #(CORE_RESET_MIN);
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1;
      end
      if (phy) begin
        phy_rst_n = 0;
        #(PHY_RESET_MIN);
        @(posedge phy_clk);
        #(DRIVE_DELAY);
        phy_rst_n = 1;
      end
      if (ring) begin
        ring_rst_n = 0;
        #(RING_RESET_MIN);
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_rst_n = 1;
      end
    join
    repeat (RESET_LEAVE_CYCLES + 4) @(posedge ring_clk);
    if (failures == failures_before)
      note($sformatf("%s: every control output known", step));
  endtask

  task automatic finish();
    if (error_count == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    core_rst_n = 1;
    phy_rst_n  = 1;
    ring_rst_n = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("fault=%s", fault));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $display("ERROR no core period given (+period_ns)");
      $display("RESET CHECK FAIL");
      $fatal(1);
    end
    note($sformatf("core period %0.3f ns", core_period));
    random = new(seed);
    u_partner.seed(seed);
    u_cam.seed(seed);
    u_isp.seed(seed);
    u_partner.to_isp   = new("partner to ISP");
    u_partner.from_cam = new("camera to partner");
    u_cam.stream       = u_partner.from_cam;
    u_isp.stream       = u_partner.to_isp;
    if (fault != "")
      note($sformatf("bad input: %s", fault));
    fork
      run_clock(core_clk, core_period, (random.next() % 1000) * core_period / 1000.0);
      run_clock(phy_clk, PHY_PERIOD, (random.next() % 1000) * PHY_PERIOD / 1000.0);
      run_clock(ring_clk, RING_PERIOD, (random.next() % 1000) * RING_PERIOD / 1000.0);
    join_none
    fork
      begin
        #(150000.0);
        fail("watchdog: the check did not finish in 150 us");
        finish();
      end
    join_none

    // from unknown state with every clock running
    #(50.0);
    unknown_before_reset = unknown_outputs();
    if (unknown_before_reset == "")
      fail("every control output was known before any reset, so the run did not start from unknown state");
    else
      note($sformatf("unknown before the first reset:%s", unknown_before_reset));
    apply(1, 1, 1);
    if (!(core_checked && phy_checked && ring_checked))
      fail("the power-on reset did not reach every domain");

    for (int pass = 0; pass < 2; pass++) begin
      string ready;
      ready = pass == 0 ? "isp_ready high" : "isp_ready held low";
      // Camera packets taken before the first link-up are lost to the
      // partner's power-on restart, so traffic starts once the link is up.
      u_isp.ready_percent = 100;
      step = "link up";
      wait_link_up();
      traffic(1);
      #(TRAFFIC_TIME);

      for (int kind = 0; kind < 4; kind++) begin
        bit core;
        bit phy;
        bit ring;
        core = kind == 0 || kind == 3;
        phy  = kind == 1 || kind == 3;
        ring = kind == 2 || kind == 3;
        step = $sformatf("%s reset, %s", kind == 0 ? "core" : kind == 1 ? "PHY" : kind == 2 ? "ring" : "all three",
                         ready);
        if (pass == 1)
          hold_isp_word();
        apply(core, phy, ring);
        if (core || phy) begin
          u_isp.ready_percent = 100;
          wait_link_up();
          #(TRAFFIC_TIME);
        end
      end
    end
    traffic(0);
    finish();
  end

endmodule
