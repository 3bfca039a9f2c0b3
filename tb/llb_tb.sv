`timescale 1ns/1ps

module llb_tb;
  import llb_ref_pkg::*;
  import llb_link_pkg::*;
  import llb_scoreboard_pkg::*;

  // CLOCKS
  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;
  realtime core_period = 0.909;

  // Procedural inputs change this long after a clock edge, never on it.
  localparam realtime DRIVE_DELAY = 0.1;

  // MINIMUM RESET LENGTHS
  localparam realtime CORE_RESET_MIN = 40.0;
  localparam realtime PHY_RESET_MIN  = 14.0;
  localparam realtime RING_RESET_MIN = 40.0;

  // BOUNDS
  localparam realtime LINK_UP_BOUND  = 12000.0;   // quiet period, a lost lock and INIT
  localparam realtime STATUS_AGE     = 700.0;     // 64 ring cycles of status copy plus a read
  localparam int      REFILL_ROWS    = 64;        // from a PHY reset to the partner's next marker

  // The final acknowledgement and the final credit limit leave within 64
  // rows, counted at the bridge's own lane ports.
  localparam int      ACK_BOUND_ROWS = 64;
  localparam int      RESTART_EPISODES = 12;

  // ISSUED ROWS ON THE LANES
  // An idle transmitter issues a row every four core cycles, but never
  // faster than the lanes take rows: with four core cycles shorter than a
  // lane row, the filler hold lets at most five words queue in each transmit
  // lane FIFO. The partner sees a row one PHY edge after it leaves.
  localparam int      FILLER_HOLD_WORDS = 5;
  localparam int      PARTNER_EDGE_ROWS = 1;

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

  string       test_name;
  int unsigned seed;
  llb_random   random;
  bit          streams_ready;
  int          counters_base[10];
  int          counters_now[10];

  // CLOCK GENERATION
  // Phases are drawn from the seed, so the three clocks meet at a
  // different offset in every run.
  task automatic run_clock(ref logic clock, input realtime period, input realtime phase);
    clock = 0;
    #(phase);
    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  endtask

  // RESET CHECKS
  int rows_out_of_reset;
  int      phy_edges_in_phy_reset;
  int      phy_edges_in_core_reset;
  realtime phy_reset_fall_time  = 0.0;
  realtime core_reset_fall_time = 0.0;

  always @(negedge core_rst_n or negedge phy_rst_n) begin
    rows_out_of_reset = 0;
    u_partner.far_end_resetting = 1;
    u_partner.far_resets++;
  end

  always @(core_rst_n or phy_rst_n)
    u_partner.far_reset_low = !(core_rst_n && phy_rst_n);

  always @(negedge phy_rst_n)
    phy_reset_fall_time = $realtime;

  always @(posedge phy_rst_n)
    phy_reset_fall_time = -1.0;

  always @(negedge core_rst_n)
    core_reset_fall_time = $realtime;

  always @(posedge core_rst_n)
    core_reset_fall_time = -1.0;

  // counted after the edge, as the check below reads them
  always @(posedge phy_clk) begin
    phy_edges_in_phy_reset  <= reset_edges_after(phy_edges_in_phy_reset, phy_rst_n, phy_reset_fall_time, $realtime);
    phy_edges_in_core_reset <= reset_edges_after(phy_edges_in_core_reset, core_rst_n, core_reset_fall_time, $realtime);
  end

  // phy_tx_valid must be 0 from the fourth PHY edge after phy_rst_n or
  // core_rst_n falls.
  always @(posedge phy_clk) begin
    if (!core_rst_n || !phy_rst_n)
      rows_out_of_reset = 0;
    else if (rows_out_of_reset < 1000)
      rows_out_of_reset++;
    u_partner.far_end_resetting = rows_out_of_reset < 32;
    if (u_partner.check_outputs && phy_tx_valid !== 4'h0) begin
      if (phy_edges_in_phy_reset >= RESET_EDGES)
        fail($sformatf("phy_tx_valid is %b during a PHY reset", phy_tx_valid));
      else if (phy_edges_in_core_reset >= RESET_EDGES)
        fail($sformatf("phy_tx_valid is %b during a core reset", phy_tx_valid));
    end
  end

  // LINK ENABLE AT THE LANES
  // A write of 0 to link enable reaches the core within 64 ring cycles, and
  // the lanes then start no new header, marker, control or INIT word after
  // 64 more rows. The partner sees a row one edge after it leaves, so the
  // check begins one row later still.
  // A write of 1 to a link held in DOWN by link enable brings a marker row
  // or an INIT word onto the lanes within 128 rows of the core taking it.
  // A receiver that kept its lock goes on to INIT at once, and may reach UP
  // before its first marker is due. The write must find the lanes already
  // checked silent after a write of 0, and any reset cancels the check.
  localparam int CONFIG_BOUND_CYCLES = 64;
  localparam int DISABLE_ROWS        = 64;
  localparam int ENABLE_ROWS         = 128;

  bit         ring_after_header;
  bit         ring_header_ours;
  bit         ring_header_write;
  logic [7:0] ring_header_address;
  int         disable_writes;
  bit         disable_armed;
  bit         disable_counted;
  realtime    disable_write_time;
  int         disable_counts[4];
  int         enable_writes;
  bit         enable_armed;
  realtime    enable_write_time;
  int         enable_markers;
  realtime    timeout_write_time;

  function automatic void far_counts(output int counts[4]);
    counts[0] = u_partner.far_frames;
    counts[1] = u_partner.far_markers;
    counts[2] = u_partner.controls_seen;
    counts[3] = u_partner.inits_seen;
  endfunction

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1)
      ring_after_header = 0;
    else if (ring_in_valid === 1'b1 && ring_after_header) begin
      ring_after_header = 0;
      if (ring_header_ours && ring_header_write && ring_header_address == REG_REPLAY_TIMEOUT)
        timeout_write_time = $realtime;
      if (ring_header_ours && ring_header_write && ring_header_address == REG_CONTROL) begin
        if (ring_in_data[0] === 1'b1 && disable_armed && disable_counted) begin
          enable_writes++;
          enable_armed      = 1;
          enable_write_time = $realtime;
          enable_markers    = u_partner.far_markers + u_partner.inits_seen;
        end
        disable_armed = ring_in_data[0] === 1'b0;
        if (disable_armed) begin
          disable_writes++;
          disable_counted    = 0;
          disable_write_time = $realtime;
        end
      end
    end
    else if (ring_in_valid === 1'b1) begin
      ring_after_header   = 1;
      ring_header_ours    = !ring_in_data[14] && ring_in_data[13:8] == 6'd0;
      ring_header_write   = ring_in_data[15];
      ring_header_address = ring_in_data[7:0];
    end
    else
      ring_after_header = 0;
  end

  // A ring reset may cancel the write, and a core reset brings link enable
  // back to 1 until the ring copy is sent again.
  always @(negedge ring_rst_n or negedge core_rst_n)
    disable_armed = 0;

  always @(negedge ring_rst_n or negedge core_rst_n or negedge phy_rst_n)
    enable_armed = 0;

  always @(posedge phy_clk) begin
    int    counts[4];
    string word;
    if (disable_armed && $realtime > disable_write_time + CONFIG_BOUND_CYCLES * RING_PERIOD
                                     + (DISABLE_ROWS + 1) * PHY_PERIOD) begin
      far_counts(counts);
      if (!disable_counted) begin
        disable_counts  = counts;
        disable_counted = 1;
      end
      else if (counts != disable_counts) begin
        word = counts[0] != disable_counts[0] ? "frame header"
             : counts[1] != disable_counts[1] ? "marker row"
             : counts[2] != disable_counts[2] ? "control word" : "INIT word";
        fail($sformatf("link enable write %0d (CONTROL 0 at %0.3f ns) not in effect at the lanes: %s %0.1f ring_clk cycles after it",
                       disable_writes, disable_write_time, word, ($realtime - disable_write_time) / RING_PERIOD));
        disable_armed = 0;
      end
    end
    if (enable_armed && u_partner.far_markers + u_partner.inits_seen != enable_markers) begin
      note($sformatf("link enable write %0d (CONTROL 1 at %0.3f ns): marker row or INIT word %0.1f ring_clk cycles after it",
                     enable_writes, enable_write_time, ($realtime - enable_write_time) / RING_PERIOD));
      enable_armed = 0;
    end
    else if (enable_armed && $realtime > enable_write_time + CONFIG_BOUND_CYCLES * RING_PERIOD
                                         + (ENABLE_ROWS + 1) * PHY_PERIOD) begin
      fail($sformatf("link enable write %0d (CONTROL 1 at %0.3f ns) not in effect at the lanes: no marker row or INIT word %0.1f ring_clk cycles after it",
                     enable_writes, enable_write_time, ($realtime - enable_write_time) / RING_PERIOD));
      enable_armed = 0;
    end
  end

  // Rows that the partner must receive before the bridge is sure to have
  // issued the given number: those rows at the slower of four core cycles
  // and one lane row each, the filler rows that may have been queued ahead
  // of them, and the partner's edge.
  function automatic int lane_rows_for(int issued);
    if (4 * core_period > PHY_PERIOD)
      return int'($ceil(issued * 4 * core_period / PHY_PERIOD)) + PARTNER_EDGE_ROWS;
    return issued + FILLER_HOLD_WORDS + PARTNER_EDGE_ROWS;
  endfunction

  // COMMON STEPS
  task automatic phy_rows(int count);
    repeat (count) @(posedge phy_clk);
  endtask

  task automatic after_phy_edge();
    @(posedge phy_clk);
    #0.01;
  endtask

  task automatic start_watchdog(realtime limit);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none
  endtask

  task automatic checks_on();
    u_isp.checks_on           = 1;
    u_cam.checks_on           = 1;
    u_ring.checks_on          = 1;
    u_partner.check_outputs   = 1;
  endtask

  // All three resets from time 0, at the given lengths, each released on
  // an edge of its own clock.
  task automatic power_on(realtime core_length, realtime phy_length, realtime ring_length);
    fork
      begin
        #(core_length);
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1;
        expect_quiet();
      end
      begin
        #(phy_length);
        @(posedge phy_clk);
        #(DRIVE_DELAY);
        phy_rst_n = 1;
      end
      begin
        #(ring_length);
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_rst_n = 1;
      end
    join
    @(posedge core_clk);
    checks_on();
  endtask

  // Everything in flight either way may be lost to a core reset.
  task automatic core_reset(realtime length);
    u_partner.to_isp.mark_may_lose();
    u_partner.from_cam.mark_may_lose();
    core_rst_n = 0;
    #(length);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    expect_quiet();
    @(posedge core_clk);
  endtask

  // After a core reset the bridge sends only fillers for the quiet period;
  // a few rows of margin cover the lane pipeline.
  function automatic void expect_quiet();
    u_partner.quiet_until = u_partner.far_rows + QUIET_ROWS - 16;
  endfunction

  task automatic phy_reset(realtime length);
    phy_rst_n = 0;
    #(length);
    @(posedge phy_clk);
    #(DRIVE_DELAY);
    phy_rst_n = 1;
    @(posedge phy_clk);
  endtask

  // Ring reset, then a read of ID in the first cycle that a controller may
  // use, after eight quiet cycles. The node has left reset by then, so the
  // read must be answered.
  task automatic ring_reset(realtime length, bit in_stream = 0);
    logic        header_valid;
    logic [15:0] header_out;
    logic        data_valid;
    logic [15:0] data_out;
    u_ring.tolerant = 1;

    // A node in reset drops flits, so a stream of passing flits may run on
    // into the reset. It starts four cycles before the reset and its last
    // flit is taken on the edge before the release.
    if (in_stream) begin
      fork
        u_ring.pass_flits(4 + int'($floor(length / RING_PERIOD)));
      join_none
      repeat (4) @(posedge ring_clk);
      #(DRIVE_DELAY);
    end
    ring_rst_n = 0;
    #(length);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1;
    repeat (RING_QUIET_CYCLES)
      @(posedge ring_clk);
    u_ring.transfer(16'h0000, 16'h0000, header_valid, header_out, data_valid, data_out, 1);
    if (header_valid !== 1'b1 || header_out !== 16'h4000 || data_valid !== 1'b1 || data_out !== ID_VALUE)
      fail($sformatf("ID read in the first cycle allowed after a ring reset came back as %b/%04x %b/%04x",
                     header_valid, header_out, data_valid, data_out));
    repeat (10) @(posedge ring_clk);
    u_ring.tolerant = 0;
    u_ring.expect_read(REG_ID, ID_VALUE);
  endtask

  // After a ring reset the ring copy is loaded from the core with the next
  // status copy, so it must show the configuration in use.
  task automatic expect_config(logic [15:0] timeout);
    #(STATUS_AGE);
    u_ring.expect_read(REG_CONTROL, 16'h0001);
    u_ring.expect_read(REG_REPLAY_TIMEOUT, timeout);
  endtask

  task automatic wait_link_up(string step, realtime bound = LINK_UP_BOUND);
    realtime start;
    start = $realtime;
    while (!(u_partner.link.state == LINK_UP && u_partner.far_end_up)) begin
      after_phy_edge();
      if ($realtime - start > bound) begin
        fail($sformatf("%s: link not up after %0.0f ns (partner %s, locked %0d, far end up %0d)",
                       step, bound, u_partner.link.state.name(), u_partner.deskew.locked, u_partner.far_end_up));
        return;
      end
    end
    note($sformatf("%s: link up after %0.0f ns", step, $realtime - start));
  endtask

  // Waits until the partner's next UP marker row is the given number of rows away.
  task automatic wait_partner_marker(int rows_ahead);
    for (int i = 0; i < 2 * MARKER_PERIOD_UP; i++) begin
      after_phy_edge();
      if (u_partner.link.marker_period() - u_partner.link.rows_since_marker == rows_ahead)
        return;
    end
    fail("partner marker schedule not found");
  endtask

  // The bridge answers an INIT word in UP only if it has issued 1,024 rows
  // since its last answer. The partner counts rows on the lanes, and below
  // a core period of 0.8575 ns the lanes, not the four-cycle filler pacing,
  // set the issue rate.
  task automatic wait_answer_allowed();
    int rows;
    rows = lane_rows_for(CONTROL_GAP_MAX);
    note($sformatf("answer spacing: waiting for %0d rows with no INIT word from the bridge", rows));
    while (u_partner.rows_since_far_init < rows)
      after_phy_edge();
  endtask

  // After a PHY reset the partner retrains as well, so the link comes back
  // after 64 rows instead of a whole UP marker period.
  task automatic partner_retrain();
    u_partner.phy_reset(20.0);
  endtask

  // A marker row on three lanes only: the bridge must lose lock, which shows
  // as INIT words with partner seen clear, and come back.
  task automatic break_lock(string step);
    int      unseen_before;
    realtime start;
    loosen();
    wait_partner_marker(REFILL_ROWS + 40);
    unseen_before = u_partner.inits_seen_unseen;
    u_partner.broken_marker = 1;
    u_partner.expect_far_end_down();
    start = $realtime;
    while (u_partner.inits_seen_unseen == unseen_before && $realtime - start < 2000.0)
      after_phy_edge();
    if (u_partner.inits_seen_unseen == unseen_before)
      fail($sformatf("%s: bridge did not leave UP after a marker row on three lanes", step));
    wait_link_up(step);
    settle(1);
  endtask

  task automatic settle(bit strict, int rows = 200);
    phy_rows(rows);
    u_partner.strict = strict;
  endtask

  task automatic loosen();
    u_partner.strict = 0;
  endtask

  // TRAFFIC
  task automatic camera(bit class0, bit class1, int size_min, int size_max);
    u_cam.enable[0] = class0;
    u_cam.enable[1] = class1;
    for (int c = 0; c < 2; c++) begin
      u_cam.size_min[c] = size_min;
      u_cam.size_max[c] = size_max;
    end
  endtask

  task automatic partner_source(bit class0, bit class1, int size_min, int size_max);
    u_partner.source_enable[0] = class0;
    u_partner.source_enable[1] = class1;
    for (int c = 0; c < 2; c++) begin
      u_partner.size_min[c] = size_min;
      u_partner.size_max[c] = size_max;
    end
  endtask

  function automatic int owed_total();
    return u_partner.to_isp.owed(0) + u_partner.to_isp.owed(1)
         + u_partner.from_cam.owed(0) + u_partner.from_cam.owed(1);
  endfunction

  task automatic partner_quiet(string step, realtime bound = 8000.0);
    realtime start;
    u_partner.source_enable[0] = 0;
    u_partner.source_enable[1] = 0;
    start = $realtime;
    while (!u_partner.source_idle()) begin
      after_phy_edge();
      if ($realtime - start > bound) begin
        fail($sformatf("%s: partner frames not acknowledged after %0.0f ns (outstanding %0d and %0d)",
                       step, bound, u_partner.link.outstanding(0), u_partner.link.outstanding(1)));
        return;
      end
    end
  endtask

  task automatic drain(string step, realtime bound = 10000.0);
    realtime start;
    u_cam.enable[0] = 0;
    u_cam.enable[1] = 0;
    u_partner.source_enable[0] = 0;
    u_partner.source_enable[1] = 0;
    start = $realtime;
    while (!(u_cam.idle() && u_partner.source_idle() && owed_total() == 0)) begin
      after_phy_edge();
      if ($realtime - start > bound) begin
        fail($sformatf("%s: not drained after %0.0f ns: %0d packets owed, camera idle %0d, partner idle %0d",
                       step, bound, owed_total(), u_cam.idle(), u_partner.source_idle()));
        return;
      end
    end
    note($sformatf("%s: drained in %0.0f ns", step, $realtime - start));
  endtask

  // REGISTERS
  task automatic read_counters(bit as_base);
    logic [15:0] value;
    for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++) begin
      u_ring.read(address[7:0], value);
      counters_now[address] = value;
      if (as_base)
        counters_base[address] = value;
    end
  endtask

  function automatic int counter_delta(int address);
    return counters_now[address] - counters_base[address];
  endfunction

  task automatic expect_delta(string name, int address, int want);
    if (counter_delta(address) != want)
      fail($sformatf("%s went up by %0d, expected %0d", name, counter_delta(address), want));
    else
      note($sformatf("%s went up by %0d as expected", name, want));
  endtask

  task automatic set_replay_timeout(logic [15:0] value);
    u_ring.write(REG_REPLAY_TIMEOUT, value);
  endtask

  // Configuration write mid-traffic, at a random point of the ring's
  // configuration and status transfers.
  task automatic config_write(logic [7:0] address, logic [15:0] value);
    repeat (random.next() % CONFIG_BOUND_CYCLES)
      @(posedge ring_clk);
    u_ring.write(address, value);
  endtask

  // REPLAY TIMEOUT AT THE PORTS
  // A timer that restarts 64 ring cycles or more after a write counts the
  // written value. Each class has its own timer, restarted by an
  // acknowledgement that moves the class's expected sequence. Once the
  // partner has sent one for each class after that time, every later control
  // word is dropped, and the first timeout replay must follow the earlier
  // of the two by the new timeout. Camera traffic must be running in both
  // classes, so that frames are outstanding.
  task automatic timeout_in_effect(string step, logic [15:0] value);
    realtime written;
    realtime sent;
    realtime expected;
    realtime measured;
    realtime start;
    config_write(REG_REPLAY_TIMEOUT, value);
    written = timeout_write_time;
    start   = $realtime;
    while (u_partner.last_ack_sent_time[0] < written + CONFIG_BOUND_CYCLES * RING_PERIOD
           || u_partner.last_ack_sent_time[1] < written + CONFIG_BOUND_CYCLES * RING_PERIOD) begin
      after_phy_edge();
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: partner sent no acknowledgement of both classes after the REPLAY_TIMEOUT write", step));
        return;
      end
    end
    sent     = u_partner.last_ack_sent_time[0] < u_partner.last_ack_sent_time[1] ? u_partner.last_ack_sent_time[0]
                                                                                 : u_partner.last_ack_sent_time[1];
    expected = value * 16 * core_period;
    u_partner.first_go_back_time = 0;
    u_partner.drop_control_hold  = 1;
    while (u_partner.first_go_back_time == 0 && $realtime - sent < expected + 2000.0)
      after_phy_edge();
    u_partner.drop_control_hold = 0;
    measured = u_partner.first_go_back_time - sent;
    if (u_partner.first_go_back_time == 0)
      fail($sformatf("replay timeout write (%04x at %0.3f ns) not in effect at the lanes: no timeout replay %0.0f ns after the last acknowledgement",
                     value, written, $realtime - sent));
    else if (measured < expected - 50.0 || measured > expected + 600.0)
      fail($sformatf("replay timeout write (%04x at %0.3f ns) not in effect at the lanes: first timeout replay %0.0f ns after the last acknowledgement, expected %0.0f ns",
                     value, written, measured, expected));
    else
      note($sformatf("%s: timeout %04x written at %0.3f ns, acknowledgements from %0.1f ring_clk cycles later, first timeout replay %0.0f ns after them, expected %0.0f ns",
                     step, value, written, (sent - written) / RING_PERIOD, measured, expected));
  endtask

  // Shadow receiver: predicts how the bridge classifies every frame that
  // the partner sends from a quiet start.
  task automatic shadow_start();
    u_partner.shadow.sync_receiver(u_partner.link.next_new[0], u_partner.link.next_new[1]);
    u_partner.shadow.crc_errors    = 0;
    u_partner.shadow.dropped       = 0;
    u_partner.shadow.nak_decisions = 0;
    u_partner.shadow_enable        = 1;
  endtask

  // Counter deltas against the shadow and the partner's own observations.
  // A NAK that is withdrawn before it leaves is never seen, so the NAK
  // flags received may fall short of the rules' decisions but never exceed them.
  task automatic check_counters_against_partner(int naks_received_base, int nak_words_base, int go_backs_base, int injected_base);
    int naks_received;
    int nak_words;
    int go_backs;
    naks_received = u_partner.link.naks_received - naks_received_base;
    nak_words     = u_partner.link.naks_words_received - nak_words_base;
    go_backs      = u_partner.link.go_backs[0] + u_partner.link.go_backs[1] - go_backs_base;
    if (u_partner.shadow.crc_errors != u_partner.injected_crc - injected_base)
      fail($sformatf("shadow counted %0d CRC errors for %0d injected", u_partner.shadow.crc_errors,
                     u_partner.injected_crc - injected_base));
    if (naks_received > u_partner.shadow.nak_decisions || naks_received == 0)
      fail($sformatf("bridge sent %0d NAKs, the rules give %0d", naks_received, u_partner.shadow.nak_decisions));
    else
      note($sformatf("bridge sent %0d NAKs, the rules give at most %0d", naks_received, u_partner.shadow.nak_decisions));
    expect_delta("CRC_ERRORS", REG_CRC_ERRORS, u_partner.shadow.crc_errors);
    expect_delta("NAKS_SENT", REG_NAKS_SENT, nak_words);
    expect_delta("DROPPED", REG_DROPPED, u_partner.shadow.dropped);
    expect_delta("REPLAYS", REG_REPLAYS, go_backs);
  endtask

  // After power-on both ends announce a restart, so every INIT word that
  // the bridge sends in INIT has restart or restart seen set, and only an
  // answer in UP has both clear. Until the bridge has answered, an INIT word
  // with partner seen that reaches it in UP must be answered. One of ours
  // still in flight when it reached UP has usually drawn that answer already.
  task automatic expect_first_answer(string step);
    if (u_partner.far_answers > 0) begin
      note($sformatf("%s: bridge has answered an INIT word in UP", step));
      return;
    end
    u_partner.link.send_init_restart = 0;
    u_partner.link.send_init_now     = 1;
    phy_rows(ACK_BOUND_ROWS * 2);
    if (u_partner.far_answers == 0)
      fail($sformatf("%s: bridge did not answer an INIT word received in UP", step));
  endtask

  // After a restart of either end the bridge has sent no answer for at
  // least the quiet period, so the first INIT word with partner seen that
  // reaches it in UP must be answered, unless it has answered one already.
  task automatic expect_answer(string step, int answers_before);
    if (u_partner.far_answers > answers_before) begin
      note($sformatf("%s: bridge has answered an INIT word in UP", step));
      return;
    end
    u_partner.link.send_init_restart = 0;
    u_partner.link.send_init_now     = 1;
    phy_rows(ACK_BOUND_ROWS * 2);
    if (u_partner.far_answers == answers_before)
      fail($sformatf("%s: bridge did not answer an INIT word received in UP", step));
  endtask

  // Brings the link up from reset and leaves it quiet, strict checks on.
  task automatic bring_up(string step);
    power_on(100.0, 100.0, 100.0);
    wait_link_up(step);
    settle(1);
    expect_first_answer(step);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    realtime     window_start;
    longint      rx_start;
    longint      tx_start;
    real         window_us;
    int          rx_mbps;
    int          tx_mbps;
    start_watchdog(30000.0);
    u_partner.link.ack_latency_rows = 8;
    bring_up("power-on");
    read_counters(1);

    camera(1, 1, 2048, 4608);
    partner_source(1, 1, 2048, 4608);
    phy_rows(450);

    window_start = $realtime;
    rx_start     = u_partner.link.payload_bytes_acked;
    tx_start     = u_partner.link.payload_bytes_stored;
    #(6000.0);
    window_us = ($realtime - window_start) / 1000.0;
    rx_mbps   = int'((u_partner.link.payload_bytes_acked - rx_start) * 8 / window_us);
    tx_mbps   = int'((u_partner.link.payload_bytes_stored - tx_start) * 8 / window_us);
    $display("FIGURE rx_payload_mbps %0d", rx_mbps);
    $display("FIGURE tx_payload_mbps %0d", tx_mbps);
    if (rx_mbps < 33000 || tx_mbps < 33000)
      note("throughput is below the 33,000 Mbit/s goal");
    config_write(REG_REPLAY_TIMEOUT, 16'h0180);

    // The drain leaves lone control words, which go in word 1 of their rows.
    u_partner.control_in_word1_hold = 1;
    drain("workload");
    u_partner.control_in_word1_hold = 0;
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("CRC_ERRORS", REG_CRC_ERRORS, 0);
    expect_delta("NAKS_SENT", REG_NAKS_SENT, 0);
    expect_delta("REPLAYS", REG_REPLAYS, 0);
    expect_delta("RESTARTS", REG_RESTARTS, 0);
    expect_delta("LOCK_LOSSES", REG_LOCK_LOSSES, 0);
    expect_delta("DROPPED", REG_DROPPED, 0);
  endtask

  // RUN: STALLS
  // Random gaps on every port, skew with lane jitter, unread fields
  // driven with junk, and the partner's sink stopping now and then.
  task automatic run_stalls();
    start_watchdog(40000.0);
    u_partner.skew = '{2, 0, 5, 3};
    u_partner.jitter_percent = 10;
    u_partner.jitter_max     = 2;
    u_partner.stall_percent  = 5;
    u_partner.link.ack_latency_rows = 40;
    u_cam.valid_percent  = 60;
    u_cam.junk           = 1;
    u_isp.ready_percent  = 50;
    bring_up("power-on");
    read_counters(1);

    camera(1, 1, 1, 700);
    partner_source(1, 1, 1, 700);
    for (int i = 0; i < 6; i++) begin
      #(1200.0);
      u_partner.sink_rate = 0;
      #(600.0);
      u_partner.sink_rate = 1 + i % 2;
    end
    config_write(REG_REPLAY_TIMEOUT, 16'h0200);
    config_write(REG_CONTROL, 16'h0001);
    drain("stalls", 15000.0);
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("CRC_ERRORS", REG_CRC_ERRORS, 0);
    expect_delta("NAKS_SENT", REG_NAKS_SENT, 0);
    expect_delta("RESTARTS", REG_RESTARTS, 0);
    expect_delta("LOCK_LOSSES", REG_LOCK_LOSSES, 0);
    expect_delta("DROPPED", REG_DROPPED, 0);
  endtask

  // RUN: REPLAY
  task automatic run_replay();
    int      naks_received_base;
    int      nak_words_base;
    int      go_backs_base;
    int      injected_base;
    int      timeouts_seen;
    start_watchdog(40000.0);
    u_partner.link.replay_timeout_rows = 200;
    u_partner.link.nak_reaction_rows   = 60;      // frames stay in flight after a NAK
    bring_up("power-on");
    set_replay_timeout(16'h0020);                  // 512 core cycles
    camera(1, 1, 100, 1500);
    partner_source(1, 1, 100, 1500);
    #(1500.0);

    partner_quiet("replay");
    shadow_start();
    #(STATUS_AGE);
    read_counters(1);
    naks_received_base = u_partner.link.naks_received;
    nak_words_base     = u_partner.link.naks_words_received;
    go_backs_base      = u_partner.link.go_backs[0] + u_partner.link.go_backs[1];
    injected_base      = u_partner.injected_crc;
    partner_source(1, 1, 100, 1500);

    note("replay: corrupted payload, class 0");
    u_partner.corrupt_data[0] = 1;
    #(1200.0);
    note("replay: corrupted control word");
    u_partner.corrupt_control = 1;
    #(600.0);
    note("replay: corrupted class bit, class 1");
    u_partner.corrupt_class[1] = 1;
    #(1200.0);
    note("replay: payload errors in both classes together");
    u_partner.corrupt_data[0] = 1;
    u_partner.corrupt_data[1] = 1;
    u_partner.corrupt_control = 1;
    #(1500.0);
    note("replay: one control word lost, the next one supersedes it");
    u_partner.drop_control = 1;
    #(600.0);
    note("replay: bridge frame lost in mid-stream");
    u_partner.link.rx_drop_frames = 1;
    #(1200.0);

    note("replay: control words lost for longer than the replay timeout");
    timeouts_seen = u_partner.link.go_backs[0] + u_partner.link.go_backs[1];
    u_partner.drop_control_hold = 1;
    #(1500.0);
    u_partner.drop_control_hold = 0;
    if (u_partner.link.go_backs[0] + u_partner.link.go_backs[1] == timeouts_seen)
      fail("no replay after the acknowledgements stopped");
    #(1000.0);

    note("replay: last frame of a burst lost");
    camera(0, 0, 100, 1500);
    while (!u_cam.idle())
      after_phy_edge();
    #(1000.0);
    timeouts_seen = u_partner.link.go_backs[0] + u_partner.link.go_backs[1];
    u_partner.link.rx_drop_frames = 1;
    u_cam.budget[0] = 1;
    camera(1, 0, 200, 200);
    #(1500.0);
    if (u_partner.link.go_backs[0] + u_partner.link.go_backs[1] == timeouts_seen)
      fail("lost last frame was not replayed on timeout");
    u_cam.budget[0] = -1;

    // The NAKs meet class 1 frames in mid-read, and the long timeout leaves
    // them alone to start the replays.
    note("replay: class 1 frames lost in a stream of long frames");
    set_replay_timeout(16'h0100);
    camera(0, 1, 4000, 4000);
    #(600.0);
    for (int i = 0; i < 3; i++) begin
      u_partner.link.rx_drop_frames = 1;
      #(1200.0);
    end
    camera(0, 0, 100, 1500);
    set_replay_timeout(16'h0020);

    partner_quiet("replay");
    u_partner.shadow_enable = 0;
    #(STATUS_AGE);
    read_counters(0);
    check_counters_against_partner(naks_received_base, nak_words_base, go_backs_base, injected_base);
    if (u_partner.shadow.crc_errors < 6)
      fail($sformatf("only %0d errors reached the bridge", u_partner.shadow.crc_errors));

    note("replay: replay timeout written in mid-traffic");
    camera(1, 1, 100, 1500);
    timeout_in_effect("replay", 16'h0040);
    drain("replay");
  endtask

  // RUN: SKEW
  task automatic run_skew();
    int inits_before;
    logic [15:0] status;
    start_watchdog(40000.0);
    // The tolerance is DESKEW_DEPTH - 4 words, 20 at the bridge's depth of 24.
    u_partner.skew = '{10, 0, 20, 10};           // lane 1 early, lane 2 late
    bring_up("power-on with 20 words of skew");
    camera(1, 1, 64, 2000);
    partner_source(1, 1, 64, 2000);
    #(2000.0);

    // continuous markers must not give a lock
    note("skew: partner sends only marker rows across our PHY reset");
    loosen();
    u_partner.continuous_markers = 1;
    phy_rows(20);
    inits_before = u_partner.inits_seen;
    phy_reset(100.0);
    #(1500.0);
    u_ring.read(REG_LINK_STATUS, status);
    if (status[2] !== 1'b0 || status[1:0] !== LINK_TRAIN)
      fail($sformatf("LINK_STATUS is %04x under continuous markers, expected TRAIN and not locked", status));
    if (u_partner.inits_seen != inits_before)
      fail("bridge sent INIT words under continuous markers");
    u_partner.continuous_markers = 0;
    u_partner.phy_reset(20.0);
    wait_link_up("after continuous markers");
    settle(1);
    #(1500.0);

    // release of our PHY reset swept across the arrival of a marker
    for (int offset = 0; offset <= 14; offset += 2) begin
      note($sformatf("skew: PHY reset released %0d rows after a partner marker", offset));
      loosen();
      phy_rst_n = 0;
      u_partner.phy_reset(20.0);
      while (u_partner.link.rows_since_marker != 0 || u_partner.link.state != LINK_TRAIN)
        after_phy_edge();
      phy_rows(offset);
      @(posedge phy_clk);
      #(DRIVE_DELAY);
      phy_rst_n = 1;
      wait_link_up("skew sweep", 3000.0);
      settle(1);
      #(800.0);
    end
    config_write(REG_CONTROL, 16'h0001);
    drain("skew");
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    realtime start;
    longint  moved;
    start_watchdog(40000.0);
    u_partner.link.replay_timeout_rows = 300;
    bring_up("power-on");
    read_counters(1);

    // one-word packets until the credits of both classes run out
    note("backpressure: one-word packets with isp_ready low");
    u_isp.ready_percent = 0;
    partner_source(1, 1, 1, 8);
    start = $realtime;
    while (!(credit_difference(u_partner.link.partner_limit[0], u_partner.link.credits_sent[0]) < 2
             && credit_difference(u_partner.link.partner_limit[1], u_partner.link.credits_sent[1]) < 2
             && u_partner.link.outstanding(0) == 0 && u_partner.link.outstanding(1) == 0)) begin
      after_phy_edge();
      if ($realtime - start > 10000.0) begin
        fail("credits of the bridge did not run out");
        break;
      end
    end
    note($sformatf("backpressure: credits out after %0d packets in flight to the ISP",
                   u_partner.to_isp.pending[0].size() + u_partner.to_isp.pending[1].size()));
    #(1000.0);
    u_partner.source_enable[0] = 0;
    u_partner.source_enable[1] = 0;
    u_isp.ready_percent = 100;
    drain("credits exhausted");
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("DROPPED", REG_DROPPED, 0);
    expect_delta("NAKS_SENT", REG_NAKS_SENT, 0);

    // full buffer, then an uncovered frame and one with a corrupted class bit
    note("backpressure: full class 1 buffer, uncovered frame, corrupted class bit");
    u_isp.ready_percent = 0;
    partner_source(0, 1, 1, 8);
    start = $realtime;
    while (!(credit_difference(u_partner.link.partner_limit[1], u_partner.link.credits_sent[1]) < 2
             && u_partner.link.outstanding(1) == 0)) begin
      after_phy_edge();
      if ($realtime - start > 8000.0) begin
        fail("class 1 credits did not run out");
        break;
      end
    end
    loosen();
    u_partner.source_budget[1] = 1;
    u_partner.link.uncovered_frames[1] = 1;
    phy_rows(100);
    u_partner.corrupt_class[0] = 1;
    u_partner.source_budget[0] = 1;
    partner_source(1, 0, 272, 272);
    #(2000.0);
    u_isp.ready_percent = 100;
    drain("uncovered frame");
    u_partner.source_budget[0] = -1;
    u_partner.source_budget[1] = -1;
    #(STATUS_AGE);
    read_counters(0);
    if (counter_delta(REG_DROPPED) < 1)
      fail("the uncovered frame was not counted in DROPPED");
    if (counter_delta(REG_CRC_ERRORS) < 1)
      fail("the frame with a corrupted class bit was not counted in CRC_ERRORS");
    settle(1);

    // the bridge must stop at its own credit limit
    note("backpressure: partner sink stopped");
    read_counters(1);
    camera(1, 1, 64, 2000);
    u_partner.sink_rate = 0;
    #(3000.0);
    moved = u_cam.words_moved;
    #(1000.0);
    if (u_cam.words_moved != moved)
      fail($sformatf("camera words still moving with the partner's buffer full (%0d)", u_cam.words_moved - moved));
    u_partner.sink_rate = 2;
    config_write(REG_REPLAY_TIMEOUT, 16'h0200);
    #(1500.0);
    drain("partner sink stopped");
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("REPLAYS", REG_REPLAYS, 0);
  endtask

  // RUN: RESETS
  task automatic run_resets();
    int          inits_before;
    realtime     expected_timeout;
    realtime     measured;
    start_watchdog(90000.0);
    note("resets: all three at their minimum length from the initial state");
    power_on(CORE_RESET_MIN, PHY_RESET_MIN, RING_RESET_MIN);
    wait_link_up("power-on");
    settle(1);
    expect_first_answer("power-on");
    camera(1, 1, 64, 3000);
    partner_source(1, 1, 64, 3000);
    #(1500.0);

    note("resets: PHY reset alone in mid-traffic");
    loosen();
    wait_partner_marker(REFILL_ROWS);
    phy_reset(PHY_RESET_MIN);
    wait_link_up("PHY reset");
    settle(1);
    #(1000.0);

    note("resets: PHY reset with isp_ready held low");
    u_isp.ready_percent = 0;
    #(500.0);
    if (!isp_valid)
      fail("no ISP word waiting before the reset");
    loosen();
    phy_reset(PHY_RESET_MIN);
    partner_retrain();
    #(200.0);
    u_isp.ready_percent = 100;
    wait_link_up("PHY reset, isp_ready low");
    settle(1);

    // configuration crossing after an odd number of writes
    note("resets: ring reset alone in mid-traffic, after three configuration writes, isp_ready low");
    u_ring.write(REG_CONTROL, 16'h0001);
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h0080);
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h0040);
    u_isp.ready_percent = 0;
    inits_before = u_partner.inits_seen;
    #(STATUS_AGE);
    ring_reset(RING_RESET_MIN);
    expect_config(16'h0040);
    u_isp.ready_percent = 100;
    #(1000.0);
    if (u_partner.inits_seen != inits_before || !u_partner.far_end_up)
      fail("link left UP after a ring reset");

    note("resets: core reset alone in mid-traffic, after three configuration writes, isp_ready low");
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h0020);
    u_ring.write(REG_CONTROL, 16'h0001);
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h0040);
    u_isp.ready_percent = 0;
    #(500.0);
    if (!isp_valid)
      fail("no ISP word waiting before the reset");
    loosen();
    core_reset(CORE_RESET_MIN);
    #(200.0);
    u_isp.ready_percent = 100;
    wait_link_up("core reset");
    settle(1);
    u_ring.expect_read(REG_CONTROL, 16'h0001);
    u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'h0040);

    // the core must run with the kept timeout: 64 units of 16 cycles
    note("resets: replay timeout in use after the core reset");
    loosen();
    camera(1, 1, 1000, 3000);
    #(1000.0);
    u_partner.first_go_back_time = 0;
    u_partner.drop_control_hold  = 1;
    #(3000.0);
    u_partner.drop_control_hold = 0;
    expected_timeout = 16'h0040 * 16 * core_period;
    if (u_partner.first_go_back_time == 0)
      fail("no timeout replay with the acknowledgements stopped");
    else begin
      measured = u_partner.first_go_back_time - u_partner.last_control_sent_time;
      note($sformatf("resets: first timeout replay %0.0f ns after the last control word, timeout %0.0f ns",
                     measured, expected_timeout));
      if (measured < expected_timeout - 50.0 || measured > expected_timeout + 600.0)
        fail($sformatf("timeout replay after %0.0f ns, expected %0.0f ns", measured, expected_timeout));
    end
    settle(1, 400);

    note("resets: replay timeout written in mid-traffic");
    loosen();
    timeout_in_effect("resets", 16'h0080);
    settle(1, 400);

    // Earlier traffic has filled every entry of the ISP output queue. After
    // the reset one two-word packet leaves the queue empty at its third
    // entry, whose idle outputs must show nothing from before the reset.
    note("resets: core reset after traffic, then one two-word packet");
    partner_quiet("resets");
    loosen();
    core_reset(CORE_RESET_MIN);
    wait_link_up("core reset before a two-word packet");
    settle(1);
    u_partner.source_budget[0] = 1;
    partner_source(1, 0, 9, 16);
    #(1000.0);
    u_partner.source_budget[0] = -1;
    partner_source(1, 1, 64, 3000);

    note("resets: all three together at their minimum length in mid-traffic");
    loosen();
    fork
      core_reset(CORE_RESET_MIN);
      phy_reset(PHY_RESET_MIN);
      begin
        ring_rst_n = 0;
        #(RING_RESET_MIN);
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_rst_n = 1;
      end
    join
    wait_link_up("all resets together");
    settle(1);
    expect_config(16'h0100);
    #(1000.0);
    drain("resets");
  endtask

  // RUN: RESET SWEEP
  // PHY and core resets at their minimum length, asserted at points spread
  // over a PHY cycle, so the assertion falls in every stage of a lane FIFO
  // transfer; ring resets spread over a configuration transfer, and one
  // while flits pass through the node.
  task automatic run_reset_sweep();
    int core_steps;
    start_watchdog(70000.0);
    u_isp.ready_percent = 70;
    bring_up("power-on");
    camera(1, 1, 64, 2000);
    partner_source(1, 1, 64, 2000);
    #(1000.0);
    for (int step = 0; step < 6; step++) begin
      note($sformatf("sweep: PHY reset at %0.2f ns after a PHY edge", step * PHY_PERIOD / 6.0));
      loosen();
      @(posedge phy_clk);
      #(step * PHY_PERIOD / 6.0);
      phy_reset(PHY_RESET_MIN);
      partner_retrain();
      wait_link_up("sweep PHY reset", 3000.0);
      settle(1, 120);
    end
    // Core resets step by less than a core cycle, so one starts in every
    // core cycle of a PHY cycle.
    core_steps = int'($ceil(PHY_PERIOD / core_period));
    for (int step = 0; step < core_steps; step++) begin
      note($sformatf("sweep: core reset at %0.2f ns after a PHY edge", step * PHY_PERIOD / core_steps + 0.1));
      loosen();
      @(posedge phy_clk);
      #(step * PHY_PERIOD / core_steps + 0.1);
      core_reset(CORE_RESET_MIN);
      wait_link_up("sweep core reset");
      settle(1, 120);
    end
    for (int step = 0; step < 4; step++) begin
      note($sformatf("sweep: ring reset %0.1f ns after a REPLAY_TIMEOUT write", step * RING_PERIOD / 2.0));
      u_ring.write(REG_REPLAY_TIMEOUT, 16'h0100);
      #(step * RING_PERIOD / 2.0);
      ring_reset(RING_RESET_MIN);
      expect_config(16'h0100);
      if (!u_partner.far_end_up)
        fail("link left UP after a ring reset");
    end
    note("sweep: ring reset while flits pass through the node");
    ring_reset(RING_RESET_MIN, 1);
    expect_config(16'h0100);
    drain("reset sweep");
  endtask

  // RUN: RESTART
  task automatic run_restart();
    bit      expect_abort[2];
    int      aborts_before[2];
    int      partner_restarts;
    int      inits_before;
    realtime start;
    start_watchdog(250000.0);
    u_partner.skew = '{10, 10, 10, 10};          // longer round trip, more INIT words with restart
    bring_up("power-on");
    u_partner.size_min[0] = 6000;
    u_partner.size_max[0] = 8000;
    u_partner.size_min[1] = 200;
    u_partner.size_max[1] = 1500;
    u_partner.source_enable[0] = 1;
    u_partner.source_enable[1] = 1;
    camera(1, 1, 64, 3000);
    #(1000.0);
    read_counters(1);

    // partner restart in mid-packet
    note("restart: partner core restart in mid-packet");
    start = $realtime;
    while (!u_partner.link.surely_open_at_partner(0) && $realtime - start < 8000.0)
      after_phy_edge();
    for (int c = 0; c < 2; c++) begin
      expect_abort[c]  = u_partner.link.surely_open_at_partner(c);
      aborts_before[c] = u_isp.errors_seen[c];
    end
    if (!expect_abort[0])
      note("restart: no class 0 packet was half stored at the restart");
    loosen();
    u_cam.pause = 1;
    u_partner.core_restart(20.0);
    wait_link_up("partner restart");
    u_partner.from_cam.mark_may_lose();
    u_cam.pause = 0;
    settle(1);
    // The abort words wait behind every frame already stored.
    start = $realtime;
    while ((expect_abort[0] && u_isp.errors_seen[0] == aborts_before[0]
            || expect_abort[1] && u_isp.errors_seen[1] == aborts_before[1])
           && $realtime - start < 10000.0)
      after_phy_edge();
    for (int c = 0; c < 2; c++)
      if (expect_abort[c] && u_isp.errors_seen[c] == aborts_before[c])
        fail($sformatf("class %0d packet cut by the partner restart ended without isp_error", c));
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("RESTARTS", REG_RESTARTS, 1);
    expect_delta("LOCK_LOSSES", REG_LOCK_LOSSES, 1);
    read_counters(1);

    // an INIT word with restart and partner seen while UP changes nothing
    note("restart: INIT word with restart set while UP");
    wait_answer_allowed();
    inits_before = u_partner.inits_seen;
    u_partner.link.send_init_restart = 1;
    u_partner.link.send_init_now     = 1;
    phy_rows(ACK_BOUND_ROWS * 2);
    if (u_partner.inits_seen == inits_before)
      fail("bridge did not answer an INIT word received while UP");
    if (!u_partner.far_end_up || u_partner.link.state != LINK_UP)
      fail("link left UP after an INIT word received while UP");
    u_partner.link.send_init_restart = 0;
    #(1000.0);
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("RESTARTS", REG_RESTARTS, 0);

    // our core reset alone
    note("restart: our core reset alone");
    partner_restarts = u_partner.link.restarts;
    loosen();
    core_reset(CORE_RESET_MIN);
    wait_link_up("our core reset");
    settle(1);
    if (u_partner.link.restarts != partner_restarts + 1)
      fail($sformatf("partner applied %0d restarts for one core reset", u_partner.link.restarts - partner_restarts));
    #(1000.0);
    #(STATUS_AGE);
    read_counters(1);
    if (counters_now[REG_RESTARTS] != 0 || counters_now[REG_LOCK_LOSSES] != 0 || counters_now[REG_CRC_ERRORS] != 0)
      fail($sformatf("counters after a core reset: RESTARTS %0d, LOCK_LOSSES %0d, CRC_ERRORS %0d",
                     counters_now[REG_RESTARTS], counters_now[REG_LOCK_LOSSES], counters_now[REG_CRC_ERRORS]));

    // A second core reset while the partner still answers the first in INIT.
    // Its INIT words with restart seen reach the bridge in the quiet period
    // and must not clear the new restart flag.
    note("restart: second core reset during the INIT exchange of the first");
    partner_restarts = u_partner.link.restarts;
    loosen();
    core_reset(CORE_RESET_MIN);
    u_partner.link.rx_drop_init_seen = 1_000_000;
    start = $realtime;
    while (u_partner.link.restarts == partner_restarts && $realtime - start < LINK_UP_BOUND)
      after_phy_edge();
    if (u_partner.link.restarts == partner_restarts)
      fail("partner saw no restart after a core reset");
    phy_rows(60);
    core_reset(CORE_RESET_MIN);
    u_partner.link.rx_drop_init_seen = 0;
    wait_link_up("second core reset");
    settle(1);
    if (u_partner.link.restarts != partner_restarts + 2)
      fail($sformatf("partner applied %0d restarts for two core resets", u_partner.link.restarts - partner_restarts));

    // PHY reset alone keeps every packet
    note("restart: PHY reset alone");
    partner_restarts = u_partner.link.restarts;
    loosen();
    wait_partner_marker(REFILL_ROWS);
    phy_reset(PHY_RESET_MIN);
    wait_link_up("PHY reset");
    settle(1);
    if (u_partner.link.restarts != partner_restarts)
      fail("partner saw a restart after a PHY reset");

    // loss of lock from a marker row on three lanes only
    note("restart: loss of lock");
    #(STATUS_AGE);
    read_counters(1);
    break_lock("loss of lock");
    if (u_partner.link.restarts != partner_restarts)
      fail("partner saw a restart after a loss of lock");
    #(1000.0);
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("LOCK_LOSSES", REG_LOCK_LOSSES, 1);
    expect_delta("RESTARTS", REG_RESTARTS, 0);

    // Restarts of either end, each with the partner's INIT words at another
    // spacing, so that the partner's word that takes the bridge to UP meets
    // the bridge's own INIT schedule at a different point each time.
    for (int episode = 0; episode < RESTART_EPISODES; episode++) begin
      int answers_before;
      note($sformatf("restart: %s restart with the partner's INIT words %0d rows apart",
                     episode % 2 ? "our core" : "partner", INIT_INTERVAL_ROWS + episode % 4));
      loosen();
      answers_before = u_partner.far_answers;
      u_partner.link.init_interval_rows = INIT_INTERVAL_ROWS + episode % 4;
      if (episode % 2)
        core_reset(CORE_RESET_MIN);
      else begin
        u_cam.pause = 1;
        u_partner.core_restart(20.0);
      end
      wait_link_up("restart episode");
      u_partner.from_cam.mark_may_lose();
      u_cam.pause = 0;
      settle(1);
      expect_answer("restart episode", answers_before);
    end
    u_partner.link.init_interval_rows = INIT_INTERVAL_ROWS;

    // our copy of the bridge's INIT lost: the bridge must answer ours
    note("restart: partner restart with the bridge's first INIT words lost");
    loosen();
    u_cam.pause = 1;
    u_partner.core_restart(20.0);
    u_partner.link.rx_drop_init_seen = 3;
    wait_link_up("partner restart, INIT words lost");
    u_partner.from_cam.mark_may_lose();
    u_cam.pause = 0;
    settle(1);
    #(1000.0);
    config_write(REG_CONTROL, 16'h0001);
    drain("restart");
  endtask

  // RUN: RING
  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] counters[10];
    logic        header_valid;
    logic [15:0] header_out;
    logic        data_valid;
    logic [15:0] data_out;
    int          naks_received_base;
    int          nak_words_base;
    int          go_backs_base;
    int          injected_base;
    int          inits_before;
    int          restarts_before;
    start_watchdog(60000.0);
    bring_up("power-on");
    #(STATUS_AGE);

    // reset values
    note("ring: reset values");
    u_ring.expect_read(REG_ID, ID_VALUE);
    u_ring.expect_read(REG_CONTROL, 16'h0001);
    u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'h0100);
    u_ring.expect_read(REG_LINK_STATUS, 16'h0007, 16'h0007);

    // read and write
    note("ring: writes and read-only registers");
    u_ring.write(REG_REPLAY_TIMEOUT, 16'hA5C3);
    u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'hA5C3);
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h5A3C);
    u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'h5A3C);
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h0100);
    u_ring.write(REG_CONTROL, 16'hFFFF);
    u_ring.expect_read(REG_CONTROL, 16'h0001);
    for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++)
      u_ring.read(address[7:0], counters[address]);
    u_ring.write(REG_ID, 16'h1234);
    u_ring.write(REG_LINK_STATUS, 16'h0000);
    for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++)
      u_ring.write(address[7:0], 16'h5555);
    u_ring.expect_read(REG_ID, ID_VALUE);
    u_ring.expect_read(REG_LINK_STATUS, 16'h0007, 16'h0007);
    for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++)
      u_ring.expect_read(address[7:0], counters[address]);
    // Both ends leave reset announcing a restart, so RESTARTS starts at 1.
    foreach (counters[address])
      if (address >= REG_CRC_ERRORS && counters[address] != (address == REG_RESTARTS))
        fail($sformatf("register %02x reads %0d after power-on", address, counters[address]));
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h0A : i == 1 ? 8'h0F : i == 2 ? 8'h10 : i == 3 ? 8'h3F : i == 4 ? 8'h80 : 8'hFF;
      u_ring.write(address, 16'hFFFF);
      u_ring.expect_read(address, 16'h0000);
    end

    // flits for other nodes pass with the hop count less one, done ones unchanged
    note("ring: flits for other nodes");
    u_ring.transfer({1'b1, 1'b0, 6'd1, REG_REPLAY_TIMEOUT}, 16'h3333, header_valid, header_out, data_valid, data_out);
    if (header_out !== {1'b1, 1'b0, 6'd0, REG_REPLAY_TIMEOUT} || data_out !== 16'h3333 || !header_valid || !data_valid)
      fail($sformatf("hop count 1 write came back as %04x %04x", header_out, data_out));
    u_ring.transfer({1'b0, 1'b0, 6'd63, REG_ID}, 16'h2222, header_valid, header_out, data_valid, data_out);
    if (header_out !== {1'b0, 1'b0, 6'd62, REG_ID} || data_out !== 16'h2222 || !header_valid || !data_valid)
      fail($sformatf("hop count 63 read came back as %04x %04x", header_out, data_out));
    u_ring.transfer({1'b1, 1'b1, 6'd0, REG_REPLAY_TIMEOUT}, 16'h7777, header_valid, header_out, data_valid, data_out);
    if (header_out !== {1'b1, 1'b1, 6'd0, REG_REPLAY_TIMEOUT} || data_out !== 16'h7777 || !header_valid || !data_valid)
      fail($sformatf("done write came back as %04x %04x", header_out, data_out));
    u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'h0100);

    // counters after known errors
    note("ring: counters after known errors");
    camera(1, 1, 100, 1500);
    partner_source(1, 1, 100, 1500);
    #(1500.0);
    partner_quiet("ring");
    shadow_start();
    #(STATUS_AGE);
    read_counters(1);
    naks_received_base = u_partner.link.naks_received;
    nak_words_base     = u_partner.link.naks_words_received;
    go_backs_base      = u_partner.link.go_backs[0] + u_partner.link.go_backs[1];
    injected_base      = u_partner.injected_crc;
    partner_source(1, 1, 100, 1500);
    u_partner.corrupt_data[1] = 1;
    #(1000.0);
    u_partner.corrupt_control = 1;
    #(500.0);
    u_partner.link.rx_drop_frames = 1;
    #(1000.0);
    partner_quiet("ring");
    u_partner.shadow_enable = 0;
    #(STATUS_AGE);
    read_counters(0);
    check_counters_against_partner(naks_received_base, nak_words_base, go_backs_base, injected_base);
    expect_delta("RESTARTS", REG_RESTARTS, 0);
    expect_delta("LOCK_LOSSES", REG_LOCK_LOSSES, 0);

    read_counters(1);
    break_lock("loss of lock");
    loosen();
    u_cam.pause = 1;
    u_partner.core_restart(20.0);
    wait_link_up("partner restart");
    u_partner.from_cam.mark_may_lose();
    u_cam.pause = 0;
    settle(1);
    #(STATUS_AGE);
    read_counters(0);
    // the partner's quiet period costs the bridge its lock a second time
    expect_delta("LOCK_LOSSES", REG_LOCK_LOSSES, 2);
    expect_delta("RESTARTS", REG_RESTARTS, 1);

    // link enable off and on again
    note("ring: link enable off");
    restarts_before = u_partner.link.restarts;
    read_counters(1);
    loosen();
    u_ring.write(REG_CONTROL, 16'h0000);
    u_partner.expect_far_end_down();
    #(STATUS_AGE + 200.0);
    inits_before = u_partner.inits_seen;
    begin
      int markers;
      int frames;
      int controls;
      markers  = u_partner.far_markers;
      frames   = u_partner.far_frames;
      controls = u_partner.controls_seen;
      phy_rows(300);
      if (u_partner.far_markers != markers || u_partner.far_frames != frames
          || u_partner.controls_seen != controls || u_partner.inits_seen != inits_before)
        fail("bridge sent more than filler rows with link enable at 0");
    end
    u_ring.expect_read(REG_LINK_STATUS, {14'd0, LINK_DOWN}, 16'h0003);
    wait_partner_marker(260);
    u_ring.write(REG_CONTROL, 16'h0001);
    wait_link_up("link enable on");
    settle(1);
    if (u_partner.link.restarts != restarts_before)
      fail("link enable off and on caused a restart");
    #(STATUS_AGE);
    read_counters(0);
    expect_delta("RESTARTS", REG_RESTARTS, 0);
    drain("ring");
  endtask

  // RUN: BURST
  // Receive-only bursts: the last acknowledgement and the credits must come
  // back in time, so the partner never times out.
  task automatic run_burst();
    int      timeouts_before;
    realtime bound;
    start_watchdog(40000.0);
    u_partner.link.replay_timeout_rows = 256;
    bring_up("power-on");
    // A control word shown on an edge left the bridge one row earlier.
    bound = (ACK_BOUND_ROWS + 1) * PHY_PERIOD;
    for (int burst = 0; burst < 4; burst++) begin
      note($sformatf("burst %0d", burst));
      timeouts_before = u_partner.link.timeouts;
      u_partner.source_budget[0] = 3 + burst;
      u_partner.source_budget[1] = burst % 2 ? 4 : 0;
      partner_source(1, burst % 2, 8 + 100 * burst, 3000);
      if (burst == 3)
        config_write(REG_REPLAY_TIMEOUT, 16'h0100);
      while (u_partner.source_budget[0] != 0 || u_partner.source_budget[1] > 0 || !u_partner.source_idle())
        after_phy_edge();
      phy_rows(ACK_BOUND_ROWS);
      if (u_partner.far_acked_time - u_partner.trailer_in_time > bound
          || u_partner.far_acked_time < u_partner.trailer_in_time)
        fail($sformatf("last acknowledgement left %0.0f ns after the last trailer came in, bound %0.0f ns",
                       u_partner.far_acked_time - u_partner.trailer_in_time, bound));
      else
        note($sformatf("last acknowledgement left %0.0f ns after the last trailer came in",
                       u_partner.far_acked_time - u_partner.trailer_in_time));
      while (owed_total() > 0)
        after_phy_edge();
      phy_rows(ACK_BOUND_ROWS + 10);
      if (u_partner.far_credits_home_time - u_isp.last_move_time > bound
          || u_partner.far_credits_home_time < u_isp.last_move_time)
        fail($sformatf("credits left %0.0f ns after the last ISP word, bound %0.0f ns",
                       u_partner.far_credits_home_time - u_isp.last_move_time, bound));
      else
        note($sformatf("credits left %0.0f ns after the last ISP word",
                       u_partner.far_credits_home_time - u_isp.last_move_time));
      #(1200.0);
      if (u_partner.link.timeouts != timeouts_before)
        fail("partner replayed on timeout after a receive-only burst");
    end
    u_partner.source_budget[0] = -1;
    u_partner.source_budget[1] = -1;
    drain("burst");
  endtask

  // END OF RUN
  task automatic finish_run();
    if (streams_ready) begin
      u_partner.to_isp.final_check();
      u_partner.from_cam.final_check();
    end
    note($sformatf("at most %0d frames of a class came between a NAK and its replay",
                   u_partner.link.nak_watch_frames_max));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // MAIN
  initial begin
    realtime core_phase;
    realtime phy_phase;
    realtime ring_phase;
    core_rst_n = 0;
    phy_rst_n  = 0;
    ring_rst_n = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    random = new(seed);
    u_partner.seed(seed);
    u_cam.seed(seed);
    u_isp.seed(seed);
    u_partner.to_isp   = new("partner to ISP");
    u_partner.from_cam = new("camera to partner");
    u_cam.stream       = u_partner.from_cam;
    u_isp.stream       = u_partner.to_isp;
    streams_ready      = 1;

    core_phase = (random.next() % 1000) * core_period / 1000.0;
    phy_phase  = (random.next() % 1000) * PHY_PERIOD / 1000.0;
    ring_phase = (random.next() % 1000) * RING_PERIOD / 1000.0;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    fork
      run_clock(core_clk, core_period, core_phase);
      run_clock(phy_clk, PHY_PERIOD, phy_phase);
      run_clock(ring_clk, RING_PERIOD, ring_phase);
    join_none

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "replay":       run_replay();
      "skew":         run_skew();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "reset_sweep":  run_reset_sweep();
      "restart":      run_restart();
      "ring":         run_ring();
      "burst":        run_burst();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
