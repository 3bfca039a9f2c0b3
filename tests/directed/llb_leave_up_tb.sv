// Directed test: what the transmit lanes carry once the link has left UP, case chosen by +case=NAME.
`timescale 1ns/1ps

module llb_leave_up_tb;

  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;

  localparam logic [7:0] SYMBOL_MARKER  = 8'hBC;
  localparam logic [7:0] SYMBOL_FILLER  = 8'h1C;
  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  localparam int PACKET_WORDS   = 68;        // 544 bytes, two frames of 272
  localparam int FRAME_ROWS     = 18;        // header, 34 payload words and trailer
  localparam int INIT_SPACE_MAX = 8;         // rows from one INIT word to the next in INIT
  localparam int HOLD_ROWS      = 150;       // partner rows after a PHY reset before it lets the link up

  typedef enum int {
    WORD_PAYLOAD,
    WORD_FILLER,
    WORD_HEADER,
    WORD_TRAILER,
    WORD_CONTROL,
    WORD_INIT,
    WORD_MARKER,
    WORD_ERROR
  } word_kind_e;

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
  logic         cam_valid = 1'b0;
  logic         cam_ready;
  logic [63:0]  cam_data;
  logic [7:0]   cam_keep;
  logic         cam_last;
  logic         cam_tc;
  logic [127:0] phy_rx_data  = '0;
  logic [15:0]  phy_rx_ctrl  = '0;
  logic [3:0]   phy_rx_valid = '0;
  logic [127:0] phy_tx_data;
  logic [15:0]  phy_tx_ctrl;
  logic [3:0]   phy_tx_valid;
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // ERRORS
  string test_case;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // CRC-16/CCITT of bytes 1 to 5 of a control or INIT word
  function automatic logic [15:0] word_crc(input logic [63:0] word);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 1; index <= 5; index++) begin
      crc = crc ^ {word[8*index +: 8], 8'h00};
      for (int step = 0; step < 8; step++) begin
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // CAMERA
  // 544-byte packets back to back, the class changing with each packet
  int packet_count = 0;
  int word_index   = 0;

  always @(posedge core_clk) begin
    if (cam_valid && cam_ready) begin
      if (word_index == PACKET_WORDS - 1) begin
        word_index   <= 0;
        packet_count <= packet_count + 1;
      end
      else begin
        word_index <= word_index + 1;
      end
    end
  end

  always_comb begin
    cam_data = {32'(packet_count), 32'(word_index)};
    cam_keep = 8'hFF;
    cam_last = (word_index == PACKET_WORDS - 1);
    cam_tc   = packet_count[0];
  end

  // CHECK WINDOW
  // Opened by the case at the point from which the link can no longer be
  // UP, and closed where the partner lets it reach UP again. After a PHY
  // reset it opens at the first row after phy_tx_valid drops, since the
  // rows before left the lane FIFOs ahead of the reset.
  bit      window_open;
  bit      window_armed;               // open at the next drop of phy_tx_valid
  bit      visit_init_sent;            // the bridge has sent an INIT word in the new visit
  longint  visit_init_row;
  int      window_trial;
  realtime window_start;
  string   window_origin;
  int      failed_trials;
  int      last_failed_trial = -1;

  // PARTNER RECEIVE
  // Frames taken in order are acknowledged, and their words are drained at
  // once, so the credit limit is the words taken plus the buffer of 512.
  logic [1:0][4:0]  expected;
  logic [1:0][10:0] taken_words;
  bit               frame_open;
  logic             frame_class;
  logic [4:0]       frame_seq;
  int               frame_words;
  bit               bridge_init_seen;           // a good INIT word in this visit
  bit               bridge_restart_seen;        // one with restart set in this visit
  bit               bridge_up;                  // a control word since the visit began
  longint           rows_out;
  int               headers_seen;
  longint           header_row;
  realtime          header_time;
  bit               valid_dropped;
  longint           init_row;
  realtime          init_time;
  event             header_left;
  event             init_left;

  function automatic word_kind_e classify(input logic [63:0] word, input logic [7:0] flags);
    if (flags == 8'h00) return WORD_PAYLOAD;
    if (flags != 8'h01) return WORD_ERROR;
    case (word[7:0])
      SYMBOL_FILLER:  return WORD_FILLER;
      SYMBOL_HEADER:  return WORD_HEADER;
      SYMBOL_TRAILER: return WORD_TRAILER;
      SYMBOL_CONTROL: return WORD_CONTROL;
      SYMBOL_INIT:    return WORD_INIT;
      default:        return WORD_ERROR;
    endcase
  endfunction

  function automatic void take_word(input logic [63:0] word, input word_kind_e kind);
    case (kind)
      WORD_HEADER: begin
        frame_open  = 1'b1;
        frame_class = word[13];
        frame_seq   = word[12:8];
        frame_words = 0;
      end
      WORD_PAYLOAD: begin
        if (frame_open) frame_words++;
      end
      WORD_TRAILER: begin
        if (frame_open && frame_seq == expected[frame_class] && frame_words == (int'(word[16:8]) + 7) / 8) begin
          expected[frame_class]    = expected[frame_class] + 5'd1;
          taken_words[frame_class] = taken_words[frame_class] + 11'(frame_words + 1);
        end
        frame_open = 1'b0;
      end
      WORD_INIT: begin
        frame_open = 1'b0;
        if (word[63:48] == word_crc(word)) begin
          bridge_init_seen = 1'b1;
          if (word[42]) bridge_restart_seen = 1'b1;
        end
      end
      WORD_CONTROL: begin
        frame_open = 1'b0;
        // Only a control word after an INIT word of this visit shows the
        // bridge UP again; an earlier one is left from before.
        if (word[63:48] == word_crc(word) && bridge_init_seen && !window_open) bridge_up = 1'b1;
      end
      default: begin
        frame_open = 1'b0;
      end
    endcase
  endfunction

  function automatic void window_fail(input string message);
    fail($sformatf("trial %0d: %s, %0.1f ns after %s", window_trial, message, $realtime - window_start, window_origin));
    if (last_failed_trial != window_trial) begin
      failed_trials++;
      last_failed_trial = window_trial;
    end
  endfunction

  // Frames here carry 34 payload words, so a trailer always fills word 1
  // and no control word can ride in the last row of a frame.
  function automatic void check_row(input logic [127:0] data, input word_kind_e kind [2]);
    for (int half = 0; half < 2; half++) begin
      logic [63:0] word;
      word = data[64*half +: 64];
      case (kind[half])
        WORD_HEADER: begin
          if (test_case != "init_frame_end" || visit_init_sent) begin
            window_fail($sformatf("header of class %0d sequence %0d left after the link left UP (word %0d)",
                                  word[13], word[12:8], half));
          end
        end
        WORD_CONTROL: begin
          if (test_case != "init_frame_end" || visit_init_sent) begin
            window_fail($sformatf("control word %016x left after the link left UP (word %0d)", word, half));
          end
        end
        WORD_INIT: begin
          if (test_case == "init_phy_reset") begin
            window_fail($sformatf("INIT word %016x (partner seen %0d) left without lock after a PHY reset",
                                  word, word[43]));
          end
          else if (test_case == "frame_phy_reset") begin
            if (word[43]) begin
              window_fail($sformatf("INIT word %016x with partner seen set, no INIT word sent to the bridge since the PHY reset",
                                    word));
            end
          end
          else begin
            if (visit_init_sent && rows_out - visit_init_row > INIT_SPACE_MAX) begin
              window_fail($sformatf("INIT words %0d rows apart in INIT", rows_out - visit_init_row));
            end
            visit_init_sent = 1'b1;
            visit_init_row  = rows_out;
          end
        end
        default: ;
      endcase
    end
  endfunction

  always @(posedge phy_clk) begin
    word_kind_e kind [2];
    bit         marker;
    if (phy_tx_valid !== 4'hF) begin
      frame_open = 1'b0;
      if (window_armed) begin
        window_armed  = 1'b0;
        window_open   = 1'b1;
        valid_dropped = 1'b1;
      end
    end
    else begin
      rows_out++;
      marker = (phy_tx_data == {16{SYMBOL_MARKER}}) && (phy_tx_ctrl == 16'hFFFF);
      for (int half = 0; half < 2; half++) begin
        kind[half] = marker ? WORD_MARKER : classify(phy_tx_data[64*half +: 64], phy_tx_ctrl[8*half +: 8]);
      end
      if (window_open && !marker) check_row(phy_tx_data, kind);
      for (int half = 0; half < 2; half++) begin
        if (kind[half] == WORD_HEADER) begin
          headers_seen++;
          header_row  = rows_out;
          header_time = $realtime;
          -> header_left;
        end
        if (kind[half] == WORD_INIT) begin
          init_row  = rows_out;
          init_time = $realtime;
          -> init_left;
        end
        take_word(phy_tx_data[64*half +: 64], kind[half]);
      end
    end
  end

  // PARTNER TRANSMIT
  // Markers every 64 rows, INIT words every 4 rows before the link is UP,
  // control words every 16 rows once it is.
  bit     send_markers;
  bit     send_init;
  bit     hold_unseen;                // INIT words keep partner seen clear
  bit     force_init;                 // one INIT word with partner seen clear in the next row
  int     rows_since_marker;
  int     rows_since_init;
  int     rows_since_control;

  function automatic logic [63:0] link_word(input logic [7:0] symbol, input logic restart, input logic seen,
                                            input logic restart_seen);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = symbol;
    word[12:8]  = expected[0];
    word[24:14] = taken_words[0] + 11'd512;
    word[29:25] = expected[1];
    word[41:31] = taken_words[1] + 11'd512;
    word[42]    = restart;
    word[43]    = seen;
    word[44]    = restart_seen;
    word[63:48] = word_crc(word);
    return word;
  endfunction

  always @(posedge phy_clk) begin
    logic [127:0] data;
    logic [15:0]  ctrl;
    rows_since_marker++;
    rows_since_init++;
    rows_since_control++;
    data = {64'(SYMBOL_FILLER), 64'(SYMBOL_FILLER)};
    ctrl = 16'h0101;
    if (send_markers && rows_since_marker >= 64) begin
      data = {16{SYMBOL_MARKER}};
      ctrl = 16'hFFFF;
      rows_since_marker = 0;
    end
    else if (force_init) begin
      data[63:0]      = link_word(SYMBOL_INIT, 1'b0, 1'b0, 1'b0);
      force_init      = 1'b0;
      rows_since_init = 0;
    end
    else if (!bridge_up && send_init && rows_since_init >= 4) begin
      data[63:0]      = link_word(SYMBOL_INIT, 1'b0, bridge_init_seen & ~hold_unseen, bridge_restart_seen);
      rows_since_init = 0;
    end
    else if (bridge_up && rows_since_control >= 16) begin
      data[63:0]         = link_word(SYMBOL_CONTROL, 1'b0, 1'b0, 1'b0);
      rows_since_control = 0;
    end
    phy_rx_data  <= data;
    phy_rx_ctrl  <= ctrl;
    phy_rx_valid <= 4'hF;
  end

  // A new visit to INIT on the partner's side
  task automatic new_visit();
    bridge_init_seen    = 1'b0;
    bridge_restart_seen = 1'b0;
    bridge_up           = 1'b0;
  endtask

  task automatic wait_rows(input int rows);
    repeat (rows) @(posedge phy_clk);
  endtask

  task automatic wait_link_up(input string name);
    realtime start;
    start = $realtime;
    while (!bridge_up) begin
      @(posedge phy_clk);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: link not UP 20 us on", name));
        $display("FAIL llb_leave_up_tb %s: link not UP", test_case);
        $fatal(1, "link not UP");
      end
    end
  endtask

  task automatic wait_headers(input int count);
    repeat (count) @(header_left);
  endtask

  // CASE: PHY RESET IN A FRAME STREAM
  // The pin falls at an offset from a header leaving on the lanes, swept
  // over the whole frame, since the scheduler runs some rows ahead of the
  // lanes and its own frame end is not seen at the ports.
  int trials_in_frame;

  task automatic frame_phy_reset(input int trial, input realtime offset, input realtime length);
    longint keyed_row;
    wait_headers(2);
    keyed_row = header_row;
    #(offset);
    if (header_row == keyed_row && rows_out - keyed_row < FRAME_ROWS) trials_in_frame++;

    window_trial  = trial;
    window_start  = $realtime;
    window_origin = "phy_rst_n fell";
    window_armed  = 1'b1;
    send_init     = 1'b0;
    phy_rst_n     = 1'b0;
    new_visit();
    #(length);
    phy_rst_n = 1'b1;
    wait_rows(HOLD_ROWS);
    if (!valid_dropped) fail($sformatf("trial %0d: phy_tx_valid stayed 1111 through the PHY reset", trial));
    valid_dropped = 1'b0;

    // The next INIT word may give the bridge partner seen.
    @(posedge phy_clk);
    window_open = 1'b0;
    send_init   = 1'b1;
    wait_link_up($sformatf("trial %0d", trial));
  endtask

  // CASE: PHY RESET IN INIT
  // The partner's INIT words keep partner seen clear, so the bridge stays in
  // INIT. After the reset no marker comes for 150 rows and the bridge can't
  // lock, so it stays in DOWN or TRAIN, where no INIT word is sent.
  task automatic init_phy_reset(input int trial, input realtime offset, input realtime length);
    @(init_left);
    #(offset);

    window_trial  = trial;
    window_start  = $realtime;
    window_origin = "phy_rst_n fell";
    window_armed  = 1'b1;
    send_markers  = 1'b0;
    phy_rst_n     = 1'b0;
    new_visit();
    #(length);
    phy_rst_n = 1'b1;
    wait_rows(HOLD_ROWS);
    if (!valid_dropped) fail($sformatf("trial %0d: phy_tx_valid stayed 1111 through the PHY reset", trial));
    valid_dropped = 1'b0;

    @(posedge phy_clk);
    window_open  = 1'b0;
    send_markers = 1'b1;

    // Lock again, then wait for INIT words that carry partner seen.
    while (!bridge_init_seen) @(posedge phy_clk);
    wait_rows(40 + trial % 7);
  endtask

  // CASE: INIT FROM THE PARTNER AT THE END OF A FRAME
  // The INIT word with partner seen clear takes the bridge from UP to INIT.
  // After its first INIT word of the new visit only INIT rows may follow.
  task automatic init_frame_end(input int trial, input int row_offset);
    wait_headers(3);
    wait_rows(row_offset);

    window_trial    = trial;
    window_start    = $realtime;
    window_origin   = "the partner's INIT word was sent";
    visit_init_sent = 1'b0;
    hold_unseen     = 1'b1;
    force_init      = 1'b1;
    new_visit();
    window_open = 1'b1;
    wait_rows(HOLD_ROWS);
    if (!visit_init_sent) fail($sformatf("trial %0d: no INIT word from the bridge after the partner's INIT word", trial));

    @(posedge phy_clk);
    window_open = 1'b0;
    hold_unseen = 1'b0;
    wait_link_up($sformatf("trial %0d", trial));
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    $display("FAIL llb_leave_up_tb %s: watchdog", test_case);
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    int trials;
    if (!$value$plusargs("case=%s", test_case)) test_case = "frame_phy_reset";
    if (test_case != "frame_phy_reset" && test_case != "init_phy_reset" && test_case != "init_frame_end") begin
      $display("FAIL llb_leave_up_tb %s: no such case", test_case);
      $fatal(1, "no such case");
    end

    expected     = '0;
    taken_words  = '0;
    rows_out     = 0;
    send_markers = 1'b1;
    send_init    = 1'b1;
    hold_unseen  = (test_case == "init_phy_reset");
    new_visit();

    #(50.0);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    ring_rst_n = 1'b1;

    if (test_case == "init_phy_reset") begin
      while (!bridge_init_seen || init_row == 0) @(posedge phy_clk);
      wait_rows(40);
      trials = 0;
      for (int step = 0; step < 48; step++) begin
        init_phy_reset(trials, 0.35 * step, 14.0 + 20.0 * ((step * 7) % 11) / 10.0);
        trials++;
      end
    end
    else begin
      cam_valid = 1'b1;
      wait_link_up("power-on");
      wait_headers(8);
      trials = 0;
      if (test_case == "frame_phy_reset") begin
        for (int step = 0; 0.5 * step < FRAME_ROWS * PHY_PERIOD - 0.5; step++) begin
          frame_phy_reset(trials, 0.5 * step, 14.0 + 20.0 * ((step * 7) % 11) / 10.0);
          trials++;
        end
        if (trials_in_frame != trials) begin
          fail($sformatf("only %0d of %0d PHY resets fell in the frame that they were timed from", trials_in_frame, trials));
        end
      end
      else begin
        for (int pass = 0; pass < 3; pass++) begin
          for (int offset = 0; offset < FRAME_ROWS; offset++) begin
            init_frame_end(trials, offset);
            trials++;
          end
        end
      end
    end

    $display("%s: %0d trials, %0d failed", test_case, trials, failed_trials);
    if (errors == 0) begin
      $display("PASS llb_leave_up_tb %s", test_case);
      $finish;
    end
    $display("FAIL llb_leave_up_tb %s: %0d errors in %0d trials", test_case, errors, failed_trials);
    $fatal(1, "%0d errors", errors);
  end

endmodule
