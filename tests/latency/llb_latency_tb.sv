`timescale 1ns/1ps

module llb_latency_tb;
  import llb_ref_pkg::*;

  // CLOCKS
  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;

  // LIMITS
  localparam int      HEADER_WAIT_CYCLES = 200;   // a replay that has not started by then is missing
  localparam int      QUIET_ROWS_MIN     = 100;   // transmit rows since the last marker, control word and frame
  localparam int      QUIET_ROWS_MAX     = 700;   // so that no marker or keepalive falls due during a measurement
  localparam realtime LINK_UP_BOUND      = 15000.0;
  localparam realtime WATCHDOG           = 150000.0;

  // At 0.800 ns idle filler fills the transmit lane FIFOs in about 480
  // cycles, so the idle cases wait well beyond that with no frame either way.
  localparam int      IDLE_CYCLES        = 1200;
  localparam int      CONTROL_FRESH      = 16;    // cycles since the bridge wrote a control word, under traffic
  localparam int      TRAFFIC_GAP        = 16;    // most cycles since a received frame row, under traffic
  localparam int      FRAMES             = 6;     // frames of each class left outstanding
  localparam int      CASES              = 16;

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
  int          limit;
  realtime     core_period = 0.909;
  llb_random   random;

  task automatic run_clock(ref logic clock, input realtime period, input realtime phase);
    clock = 0;
    #(phase);
    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  endtask

  // TRANSMIT LANES
  // Rows on phy_tx_*, with the last marker row, control or INIT word and
  // frame header among them. The replayed header is also timed on the lanes,
  // where filler queued in the lane FIFOs shows, although the limit applies
  // at the FIFO input.
  longint tx_rows;
  longint marker_row;
  longint control_row;
  longint header_row;
  bit     lane_pending;
  int     lane_worst = -1;

  always @(posedge phy_clk) begin
    if (phy_tx_valid === 4'hF) begin
      tx_rows++;
      if (is_marker_row(phy_tx_data, phy_tx_ctrl))
        marker_row = tx_rows;
      else begin
        for (int position = 0; position < 2; position++) begin
          logic [2:0] kind;
          kind = classify_word(phy_tx_data[64*position +: 64], phy_tx_ctrl[8*position +: 8]);
          if (kind == WORD_CONTROL || kind == WORD_INIT)
            control_row = tx_rows;
          if (kind == WORD_HEADER)
            header_row = tx_rows;
          if (kind == WORD_HEADER && lane_pending && position == 0
              && phy_tx_data[13] == armed_class[0] && phy_tx_data[12:8] == replay_seq) begin
            int count;
            count = core_cycle - nak_pop_cycle + 1;
            lane_pending = 0;
            lane_worst   = count > lane_worst ? count : lane_worst;
            note($sformatf("replayed header on the lanes after %0d cycles", count));
          end
        end
      end
    end
  end

  // PROBES
  // Cycle n is the core cycle that ends with edge n, and a probe sampled on
  // that edge holds the value of cycle n. The deskew registers a popped row
  // in row_data, so a row belongs to the last cycle before it that popped
  // all four lanes. Pops come at the lane rate, several cycles apart, and
  // the distance from pop to row is checked to be the same for every row in
  // UP, which shows the pairing. The lane FIFOs take lane_word on the edge
  // that closes a cycle with lane_write set.
  longint core_cycle;
  longint last_pop_cycle;
  int     pop_to_row_min = 1 << 30;
  int     pop_to_row_max = -1;

  longint header_write_cycle;
  longint control_write_cycle;
  longint frame_in_cycle;

  bit          armed;
  bit          measuring;
  bit          armed_traffic;
  bit          armed_ack;
  int          armed_class;
  int          armed_position;
  int          acked[2];
  longint      nak_pop_cycle;
  logic [4:0]  replay_seq;
  bit          transmit_busy;
  int          measured;

  function automatic logic [2:0] lanes_kind(logic [3:0][35:0] lanes, int position);
    logic [63:0] word;
    logic [7:0]  flags;
    word  = {lanes[2*position + 1][31:0], lanes[2*position][31:0]};
    flags = {lanes[2*position + 1][35:32], lanes[2*position][35:32]};
    return classify_word(word, flags);
  endfunction

  function automatic bit is_filler_lanes(logic [3:0][35:0] lanes, int position);
    return lanes_kind(lanes, position) == WORD_FILLER;
  endfunction

  always @(posedge core_clk) begin
    logic [127:0]     row;
    logic [3:0][35:0] lanes;
    core_cycle++;

    if (dut.u_deskew.row_valid === 1'b1) begin
      longint      pop_cycle;
      int          distance;
      logic [15:0] row_flags;
      row       = dut.u_deskew.row_data;
      row_flags = dut.u_deskew.row_ctrl;
      for (int position = 0; position < 2; position++)
        if (classify_word(row[64*position +: 64], row_flags[8*position +: 8]) inside {WORD_HEADER, WORD_PAYLOAD, WORD_TRAILER})
          frame_in_cycle = core_cycle;
      pop_cycle = last_pop_cycle;
      distance  = core_cycle - pop_cycle;
      if (u_partner.link.state == LINK_UP) begin
        pop_to_row_min = distance < pop_to_row_min ? distance : pop_to_row_min;
        pop_to_row_max = distance > pop_to_row_max ? distance : pop_to_row_max;
      end

      // the NAK word in the chosen half of its row
      if (armed) begin
        logic [63:0] word;
        logic [63:0] other;
        bit          flagged;
        word    = row[64*armed_position +: 64];
        other   = row[64*(1 - armed_position) +: 64];
        flagged = row_flags[8*armed_position +: 8] == 8'h01;
        if (flagged && word[7:0] == SYMBOL_CONTROL && word[63:48] == control_crc(word)
            && (armed_class == 0 ? word[13] : word[30])) begin
          armed         = 0;
          measuring     = 1;
          transmit_busy = 0;
          nak_pop_cycle = pop_cycle;
          lane_pending  = 1;
          replay_seq    = armed_class == 0 ? word[12:8] : word[29:25];
          if (replay_seq != 5'(acked[armed_class]))
            fail($sformatf("NAK word %016x acknowledges up to sequence %0d, not %0d", word, replay_seq, acked[armed_class]));
        end else if ((flagged && word[7:0] == SYMBOL_CONTROL && (word[13] || word[30]))
                     || (row_flags[8*(1 - armed_position) +: 8] == 8'h01 && other[7:0] == SYMBOL_CONTROL && (other[13] || other[30])))
          fail($sformatf("NAK word %016x arrived in the wrong half or for the wrong class", flagged ? word : other));
      end
    end

    if (dut.u_deskew.lane_pop === 4'hF)
      last_pop_cycle = core_cycle;

    // bridge words written into the lane FIFOs
    if (dut.u_tx_gearbox.lane_write === 4'hF) begin
      lanes = dut.u_tx_gearbox.lane_word;
      for (int position = 0; position < 2; position++) begin
        if (lanes_kind(lanes, position) == WORD_HEADER)
          header_write_cycle = core_cycle;
        if (lanes_kind(lanes, position) inside {WORD_CONTROL, WORD_INIT})
          control_write_cycle = core_cycle;
      end
    end

    // the replayed header written into the lane FIFOs
    if (measuring && dut.u_tx_gearbox.lane_write !== 4'h0) begin
      lanes = dut.u_tx_gearbox.lane_word;
      if (dut.u_tx_gearbox.lane_write === 4'hF && lanes[0][32] && lanes[0][7:0] == SYMBOL_HEADER
          && lanes[0][13] == armed_class[0] && lanes[0][12:8] == replay_seq) begin
        int count;
        count = core_cycle - nak_pop_cycle + 1;
        measuring = 0;
        measured++;
        report(count);
      end else if (!is_filler_lanes(lanes, 0) || !is_filler_lanes(lanes, 1))
        transmit_busy = 1;
    end
    if (measuring && core_cycle - nak_pop_cycle > HEADER_WAIT_CYCLES) begin
      fail($sformatf("class %0d: no replayed header within %0d cycles of the NAK", armed_class, HEADER_WAIT_CYCLES));
      measuring = 0;
    end
  end

  // RESULTS
  // Worst count by traffic, acknowledgement and row half, -1 until measured.
  int worst = -1;
  int worst_case[2][2][2] = '{default: -1};

  function automatic string case_name(bit traffic, bit ack, int position);
    return $sformatf("%s, %s in word %0d of its row", traffic ? "under traffic" : $sformatf("after %0d idle cycles", IDLE_CYCLES),
                     ack ? "ACK and NAK" : "NAK", position);
  endfunction

  function automatic void report(int count);
    string text;
    text = $sformatf("%s, class %0d, replay of sequence %0d: %0d cycles",
                     case_name(armed_traffic, armed_ack, armed_position), armed_class, replay_seq, count);
    if (transmit_busy)
      fail($sformatf("%s, but the transmit path was not idle", text));
    else if (count > limit)
      fail($sformatf("%s, over the limit of %0d", text, limit));
    else
      note(text);
    worst = count > worst ? count : worst;
    if (count > worst_case[armed_traffic][armed_ack][armed_position])
      worst_case[armed_traffic][armed_ack][armed_position] = count;
  endfunction

  // STEPS
  task automatic phy_rows(int count);
    repeat (count) @(posedge phy_clk);
  endtask

  task automatic wait_link_up();
    realtime start;
    start = $realtime;
    while (!(u_partner.link.state == LINK_UP && u_partner.far_end_up)) begin
      @(posedge phy_clk);
      if ($realtime - start > LINK_UP_BOUND) begin
        fail($sformatf("link not up after %0.0f ns", LINK_UP_BOUND));
        finish();
      end
    end
    note("link up");
  endtask

  // Waits for a point at which no marker row, control word or frame of the
  // bridge is near, so the replay meets nothing on the transmit path. When
  // idle, no frame has moved either way for IDLE_CYCLES. Under traffic the
  // partner's frames keep arriving and the bridge acknowledges them, so the
  // point is just after one of its control words, whose spacing of 32 rows
  // then keeps the next one clear of the measurement.
  task automatic wait_transmit_quiet(bit traffic);
    forever begin
      @(posedge phy_clk);
      if (tx_rows - marker_row >= QUIET_ROWS_MIN && tx_rows - marker_row <= QUIET_ROWS_MAX
          && tx_rows - header_row >= QUIET_ROWS_MIN) begin
        if (!traffic && tx_rows - control_row >= QUIET_ROWS_MIN && tx_rows - control_row <= QUIET_ROWS_MAX
            && core_cycle - header_write_cycle >= IDLE_CYCLES && core_cycle - frame_in_cycle >= IDLE_CYCLES)
          return;
        if (traffic && core_cycle - control_write_cycle <= CONTROL_FRESH
            && core_cycle - frame_in_cycle <= TRAFFIC_GAP)
          return;
      end
    end
  endtask

  // The partner's acknowledgements are held back, so the bridge's frames
  // stay outstanding. A NAK alone replays from the same oldest frame. With
  // ack set, the same word also acknowledges the oldest frame, which the
  // bridge applies first, so the replay starts one frame later.
  task automatic measure(bit traffic, bit ack, int cls, int position);
    int measured_before;
    measured_before = measured;
    wait_transmit_quiet(traffic);
    @(posedge phy_clk);
    #(DRIVE_DELAY);
    if (ack) begin
      acked[cls]++;
      u_partner.link.shown_expected[cls] = acked[cls] % 32;
    end
    armed_traffic                   = traffic;
    armed_ack                       = ack;
    armed_class                     = cls;
    armed_position                  = position;
    armed                           = 1;
    u_partner.control_in_word1_hold = position;
    u_partner.link.nak_pending[cls] = 1;
    phy_rows(200);
    if (armed)
      fail($sformatf("class %0d: the NAK word never reached the deskew output", cls));
    armed = 0;
    u_partner.control_in_word1_hold = 0;
    if (lane_pending)
      fail($sformatf("%s, class %0d: the replayed header never left on the lanes", case_name(traffic, ack, position), cls));
    lane_pending = 0;
    if (measured == measured_before)
      fail($sformatf("%s, class %0d: no measurement", case_name(traffic, ack, position), cls));
  endtask

  task automatic finish();
    if (pop_to_row_min != pop_to_row_max)
      fail($sformatf("deskew rows followed their pops by %0d to %0d cycles", pop_to_row_min, pop_to_row_max));
    else
      note($sformatf("every deskew row followed its pop by %0d cycle", pop_to_row_max));
    for (int traffic = 0; traffic < 2; traffic++)
      for (int ack = 0; ack < 2; ack++)
        for (int position = 0; position < 2; position++)
          if (worst_case[traffic][ack][position] >= 0)
            note($sformatf("worst %s: %0d cycles", case_name(traffic, ack, position), worst_case[traffic][ack][position]));
    if (worst >= 0)
      $display("FIGURE ack_to_replay_cycles %0d", worst);
    if (lane_worst >= 0)
      $display("FIGURE ack_to_lane_cycles %0d", lane_worst);
    if (error_count == 0 && measured == CASES)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    core_rst_n = 0;
    phy_rst_n  = 0;
    ring_rst_n = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("limit=%d", limit))
      limit = 11;
    void'($value$plusargs("period_ns=%f", core_period));
    random = new(seed);
    u_partner.seed(seed);
    u_cam.seed(seed);
    u_isp.seed(seed);
    u_partner.to_isp   = new("partner to ISP");
    u_partner.from_cam = new("camera to partner");
    u_cam.stream       = u_partner.from_cam;
    u_isp.stream       = u_partner.to_isp;
    note($sformatf("seed %0d, limit %0d cycles, core period %0.3f ns", seed, limit, core_period));
    fork
      run_clock(core_clk, core_period, (random.next() % 1000) * core_period / 1000.0);
      run_clock(phy_clk, PHY_PERIOD, (random.next() % 1000) * PHY_PERIOD / 1000.0);
      run_clock(ring_clk, RING_PERIOD, (random.next() % 1000) * RING_PERIOD / 1000.0);
    join_none
    fork
      begin
        #(WATCHDOG);
        fail($sformatf("watchdog: the test did not finish in %0.0f ns", WATCHDOG));
        finish();
      end
    join_none

    #(100.0);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    @(posedge phy_clk);
    #(DRIVE_DELAY);
    phy_rst_n = 1;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1;

    // no replay timeout, so only the NAKs replay
    repeat (RING_QUIET_CYCLES) @(posedge ring_clk);
    u_ring.write(REG_REPLAY_TIMEOUT, 16'h0000);
    wait_link_up();
    phy_rows(100);

    // one-frame packets of each class, left unacknowledged
    u_partner.link.ack_latency_rows = 1 << 20;
    for (int c = 0; c < 2; c++) begin
      u_cam.enable[c]   = 1;
      u_cam.budget[c]   = FRAMES;
      u_cam.size_min[c] = 128;
      u_cam.size_max[c] = 128;
    end
    while (u_partner.link.expected[0] != FRAMES || u_partner.link.expected[1] != FRAMES)
      @(posedge phy_clk);
    phy_rows(100);

    for (int traffic = 0; traffic < 2; traffic++) begin
      // Partner frames of 16 payload words end in word 1 of a row, so a
      // control word behind one starts a row of its own.
      if (traffic)
        for (int c = 0; c < 2; c++) begin
          u_partner.size_min[c]      = 128;
          u_partner.size_max[c]      = 128;
          u_partner.source_enable[c] = 1;
        end
      for (int c = 0; c < 2; c++)
        for (int ack = 0; ack < 2; ack++)
          for (int position = 0; position < 2; position++)
            measure(traffic, ack, c, position);
    end

    // partner frames drained
    u_partner.source_enable[0] = 0;
    u_partner.source_enable[1] = 0;
    while (!u_partner.source_idle() || u_partner.to_isp.owed(0) + u_partner.to_isp.owed(1) != 0)
      @(posedge phy_clk);

    // acknowledgements let through: every frame must arrive once
    u_partner.link.ack_latency_rows = 0;
    phy_rows(300);
    if (u_partner.link.expected[0] != FRAMES || u_partner.link.expected[1] != FRAMES)
      fail($sformatf("partner expects sequences %0d and %0d after the replays, not %0d and %0d",
                     u_partner.link.expected[0], u_partner.link.expected[1], FRAMES, FRAMES));
    u_partner.from_cam.final_check();
    u_partner.to_isp.final_check();
    finish();
  end

endmodule
