// Unit test of the receive path, driven with aligned rows and checked at the ISP port.
`timescale 1ns/1ps
module tb_llb_rx_path;

  localparam logic [7:0] SYMBOL_FILLER  = 8'h1C;
  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  localparam int CORRUPT_NONE   = 0;
  localparam int CORRUPT_CRC    = 1;   // payload bit flipped after the CRC
  localparam int CORRUPT_CLASS  = 2;   // header class bit flipped after the CRC
  localparam int CORRUPT_SYMBOL = 3;   // control flag on a payload byte
  localparam int CORRUPT_LENGTH = 4;   // byte count too small for the words sent

  // DUT
  logic             clk;
  logic             reset;
  logic             row_valid;
  logic [127:0]     row_data;
  logic [15:0]      row_ctrl;
  logic             link_up;
  logic             partner_restart;
  logic             ctl_valid;
  logic             ctl_is_init;
  logic [63:0]      ctl_word;
  logic [1:0][4:0]  expected_seq;
  logic [1:0]       nak_request;
  logic [1:0]       duplicate;
  logic [1:0][10:0] credit_limit;
  logic [1:0]       stat_crc_error;
  logic [1:0]       stat_dropped;
  logic             isp_valid;
  logic             isp_ready;
  logic [63:0]      isp_data;
  logic [7:0]       isp_keep;
  logic             isp_last;
  logic             isp_tc;
  logic             isp_error;

  llb_rx_path dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_ctrl        (row_ctrl),
    .link_up         (link_up),
    .partner_restart (partner_restart),
    .ctl_valid       (ctl_valid),
    .ctl_is_init     (ctl_is_init),
    .ctl_word        (ctl_word),
    .expected_seq    (expected_seq),
    .nak_request     (nak_request),
    .nak_rearm       (2'b00),
    .duplicate       (duplicate),
    .credit_limit    (credit_limit),
    .stat_crc_error  (stat_crc_error),
    .stat_dropped    (stat_dropped),
    .isp_valid       (isp_valid),
    .isp_ready       (isp_ready),
    .isp_data        (isp_data),
    .isp_keep        (isp_keep),
    .isp_last        (isp_last),
    .isp_tc          (isp_tc),
    .isp_error       (isp_error)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    $error("%0t: %s", $time, message);
    errors++;
  endtask

  // Inputs change 1 ns after the rising edge.
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  // CRC MODEL
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
    for (int b = 7; b >= 0; b--) begin
      logic feedback;
      feedback = crc[15] ^ value[b];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [63:0] word, int first, int last);
    for (int n = first; n <= last; n++) begin
      crc = crc_byte(crc, word[8*n +: 8]);
    end
    return crc;
  endfunction

  // WORD STREAM
  logic [63:0] stream_data[$];
  logic [7:0]  stream_flags[$];

  function automatic logic [63:0] filler_word();
    return {56'd0, SYMBOL_FILLER};
  endfunction

  function automatic void push_word(logic [63:0] data, logic [7:0] flags);
    stream_data.push_back(data);
    stream_flags.push_back(flags);
  endfunction

  function automatic void align_row();
    if (stream_data.size() % 2 == 1) begin
      push_word(filler_word(), 8'h01);
    end
  endfunction

  // EXPECTED ISP WORDS
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        error;
  } isp_word_t;

  isp_word_t expected_isp[2][$];
  int        credit_expected[2];
  int        sequence_model[2];

  // Adds one data frame to the stream. With expect_store the frame's words
  // are added to the expected ISP output of its class.
  function automatic void add_frame(int cls, int seq, bit sop, bit eop, int bytes,
                                    int corrupt = CORRUPT_NONE, bit expect_store = 1'b1,
                                    int extra_words = 0);
    logic [63:0] header;
    logic [63:0] trailer;
    logic [63:0] payload[$];
    logic [15:0] crc;
    int          words;
    int          crc_bytes;

    words = (bytes + 7) / 8 + extra_words;
    align_row();

    header = '0;
    header[7:0]  = SYMBOL_HEADER;
    header[12:8] = 5'(seq);
    header[13]   = 1'(cls);
    header[14]   = sop;

    for (int w = 0; w < words; w++) begin
      payload.push_back({$urandom, $urandom});
    end

    crc = crc_word(16'hFFFF, header, 1, 7);
    crc_bytes = (corrupt == CORRUPT_LENGTH) ? words * 8 : bytes;
    for (int n = 0; n < crc_bytes; n++) begin
      crc = crc_byte(crc, payload[n / 8][8*(n % 8) +: 8]);
    end
    trailer = '0;
    trailer[7:0]  = SYMBOL_TRAILER;
    trailer[16:8] = 9'(bytes);
    trailer[17]   = eop;
    crc = crc_word(crc, trailer, 1, 5);
    trailer[63:48] = crc;

    if (corrupt == CORRUPT_CLASS) begin
      header[13] = ~header[13];
    end
    push_word(header, 8'h01);
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      logic [7:0]  flags;
      data  = payload[w];
      flags = 8'h00;
      if (corrupt == CORRUPT_CRC && w == words / 2) begin
        int flip;
        flip = $urandom_range(0, (w == words - 1 && bytes % 8 != 0) ? 8 * (bytes % 8) - 1 : 63);
        data[flip] = ~data[flip];
      end
      if (corrupt == CORRUPT_SYMBOL && w == words / 2) begin
        flags[3] = 1'b1;
      end
      push_word(data, flags);
    end
    push_word(trailer, 8'h01);

    if (expect_store) begin
      for (int w = 0; w < words; w++) begin
        isp_word_t item;
        item.data  = payload[w];
        item.last  = eop && (w == words - 1);
        item.error = 1'b0;
        item.keep  = 8'hFF;
        if (w == words - 1 && bytes % 8 != 0) begin
          item.keep = 8'hFF >> (8 - bytes % 8);
        end
        expected_isp[cls].push_back(item);
      end
      credit_expected[cls] = (credit_expected[cls] + words + 1) % 2048;
    end
  endfunction

  function automatic void expect_abort(int cls);
    isp_word_t item;
    item.data  = '0;
    item.keep  = 8'h00;
    item.last  = 1'b1;
    item.error = 1'b1;
    expected_isp[cls].push_back(item);
  endfunction

  function automatic logic [63:0] control_word(bit init, int seq0, bit nak0, int limit0,
                                               int seq1, bit nak1, int limit1, bit restart);
    logic [63:0] word;
    word = '0;
    word[7:0]   = init ? SYMBOL_INIT : SYMBOL_CONTROL;
    word[12:8]  = 5'(seq0);
    word[13]    = nak0;
    word[24:14] = 11'(limit0);
    word[29:25] = 5'(seq1);
    word[30]    = nak1;
    word[41:31] = 11'(limit1);
    word[42]    = init & restart;
    word[43]    = init;
    word[63:48] = crc_word(16'hFFFF, word, 1, 5);
    return word;
  endfunction

  // ROW DRIVER
  int row_gap_min = 1;
  int row_gap_max = 3;

  task automatic send_row(logic [63:0] word0, logic [7:0] flags0, logic [63:0] word1, logic [7:0] flags1);
    row_valid = 1'b1;
    row_data  = {word1, word0};
    row_ctrl  = {flags1, flags0};
    step();
    row_valid = 1'b0;
    row_data  = {$urandom, $urandom, $urandom, $urandom};
    row_ctrl  = 16'($urandom);
  endtask

  task automatic send_stream();
    send_rows(-1);
  endtask

  // Sends the first rows of the stream, or all of it when rows is negative.
  task automatic send_rows(int rows);
    int sent;
    sent = 0;
    align_row();
    while (stream_data.size() != 0 && (rows < 0 || sent < rows)) begin
      logic [63:0] word0;
      logic [63:0] word1;
      logic [7:0]  flags0;
      logic [7:0]  flags1;
      word0  = stream_data.pop_front();
      flags0 = stream_flags.pop_front();
      word1  = stream_data.pop_front();
      flags1 = stream_flags.pop_front();
      send_row(word0, flags0, word1, flags1);
      step($urandom_range(row_gap_min, row_gap_max));
      sent++;
    end
  endtask

  // ISP READY
  int ready_mode = 1;                  // 0 low, 1 high, 2 random

  always @(posedge clk) begin
    #1;
    case (ready_mode)
      0:       isp_ready = 1'b0;
      1:       isp_ready = 1'b1;
      default: isp_ready = 1'($urandom_range(0, 3) != 0);
    endcase
  end

  // ISP MONITOR
  // Samples on the falling edge; a word moves at the next rising edge.
  int  packet_class = -1;
  int  isp_words[2];
  bit  in_reset_window;

  // isp_valid must be 0 from the first edge that samples reset.
  logic reset_sampled = 1'b0;

  always @(posedge clk) begin
    reset_sampled <= reset;
  end

  // No output may be unknown once a reset edge has been seen.
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_sampled) begin
      reset_done = 1'b1;
    end
    if (reset_done && $isunknown({isp_valid, isp_data, isp_keep, isp_last, isp_tc, isp_error,
                                  ctl_valid, ctl_is_init, ctl_word, expected_seq, nak_request,
                                  duplicate, credit_limit, stat_crc_error, stat_dropped})) begin
      fail("output unknown after reset");
    end
  end

  always @(negedge clk) begin
    if (reset_sampled || in_reset_window) begin
      if (isp_valid !== 1'b0) begin
        fail("isp_valid not 0 during or just after reset");
      end
      if (reset_sampled && {isp_data, isp_keep, isp_last, isp_tc, isp_error} !== '0) begin
        fail("ISP outputs not cleared by reset");
      end
    end
    else begin
      if ($isunknown(isp_valid)) begin
        fail("isp_valid unknown");
      end
      if (isp_valid && isp_ready) begin
        int        cls;
        isp_word_t item;
        cls = int'(isp_tc);
        if (packet_class != -1 && packet_class != cls) begin
          fail($sformatf("class changed inside a packet: %0d to %0d", packet_class, cls));
        end
        if (isp_keep != 8'hFF && !isp_last) begin
          fail("partial keep without last");
        end
        if (expected_isp[cls].size() == 0) begin
          fail($sformatf("unexpected ISP word on class %0d: %h", cls, isp_data));
        end
        else begin
          logic [63:0] mask;
          item = expected_isp[cls].pop_front();
          for (int b = 0; b < 8; b++) begin
            mask[8*b +: 8] = {8{item.keep[b]}};
          end
          if ((isp_data & mask) !== (item.data & mask) || isp_keep !== item.keep
              || isp_last !== item.last || isp_error !== item.error) begin
            fail($sformatf("class %0d word: got data %h keep %h last %b error %b, expected %h %h %b %b",
                           cls, isp_data, isp_keep, isp_last, isp_error,
                           item.data, item.keep, item.last, item.error));
          end
        end
        isp_words[cls]++;
        packet_class = isp_last ? -1 : cls;
      end
    end
  end

  // EVENT COUNTERS
  int nak_count[2];
  int duplicate_count[2];
  int dropped_count[2];
  int crc_count[2];
  int ctl_count;
  logic [63:0] last_ctl_word;
  logic        last_ctl_init;

  always @(negedge clk) begin
    if (!reset) begin
      for (int c = 0; c < 2; c++) begin
        if (nak_request[c]) nak_count[c]++;
        if (duplicate[c]) duplicate_count[c]++;
        if (stat_dropped[c]) dropped_count[c]++;
        if (stat_crc_error[c]) crc_count[c]++;
      end
      if (ctl_valid) begin
        ctl_count++;
        last_ctl_word = ctl_word;
        last_ctl_init = ctl_is_init;
      end
    end
  end

  // CORNER CASES REACHED
  // Each case below must occur at least once, so that a test change cannot
  // quietly stop exercising it.
  localparam int CASES = 10;
  int    case_count[CASES];
  string case_name[CASES] = '{"payload write stopped at the read pointer",
                              "descriptor finds no space",
                              "abort entry waits for space",
                              "header while an abort entry waits",
                              "gearbox queue overflow",
                              "skid register used",
                              "continuation with no packet open",
                              "header inside a frame",
                              "open frame ended by link down or restart",
                              "abort entry leaves the ISP port"};

  always @(negedge clk) begin
    if (!reset) begin
      if (dut.u_frame.c_payload && dut.u_frame.frame_open && !dut.u_frame.frame_nofit && dut.u_frame.tent_full) case_count[0]++;
      if (dut.u_frame.c_header && dut.u_frame.base_full[dut.u_frame.header_class]) case_count[1]++;
      if (|(dut.u_frame.abort_pending & dut.u_frame.base_full)) case_count[2]++;
      if (dut.u_frame.c_header && dut.u_frame.abort_pending[dut.u_frame.header_class]) case_count[3]++;
      if (dut.u_gearbox.push_count != 2'd0 && !dut.u_gearbox.push_fits) case_count[4]++;
      if (dut.u_isp_out.skid_valid) case_count[5]++;
      if (dut.u_frame.skip) case_count[6]++;
      if (dut.u_frame.closing && dut.u_frame.c_header) case_count[7]++;
      if (dut.u_frame.kill && dut.u_frame.frame_open) case_count[8]++;
      if (isp_valid && isp_ready && isp_error) case_count[9]++;
    end
  end

  typedef struct {
    int nak[2];
    int duplicate[2];
    int dropped[2];
    int crc[2];
  } events_t;

  function automatic events_t snapshot();
    events_t e;
    e.nak       = nak_count;
    e.duplicate = duplicate_count;
    e.dropped   = dropped_count;
    e.crc       = crc_count;
    return e;
  endfunction

  task automatic check_events(string name, events_t baseline, int nak0, int nak1, int dup0, int dup1,
                              int drop0, int drop1, int crc_frame, int crc_control);
    events_t now;
    now = snapshot();
    if (now.nak[0] - baseline.nak[0] != nak0 || now.nak[1] - baseline.nak[1] != nak1) begin
      fail($sformatf("%s: NAK requests %0d %0d, expected %0d %0d", name,
                     now.nak[0] - baseline.nak[0], now.nak[1] - baseline.nak[1], nak0, nak1));
    end
    if (now.duplicate[0] - baseline.duplicate[0] != dup0 || now.duplicate[1] - baseline.duplicate[1] != dup1) begin
      fail($sformatf("%s: duplicates %0d %0d, expected %0d %0d", name,
                     now.duplicate[0] - baseline.duplicate[0], now.duplicate[1] - baseline.duplicate[1], dup0, dup1));
    end
    if (now.dropped[0] - baseline.dropped[0] != drop0 || now.dropped[1] - baseline.dropped[1] != drop1) begin
      fail($sformatf("%s: dropped %0d %0d, expected %0d %0d", name,
                     now.dropped[0] - baseline.dropped[0], now.dropped[1] - baseline.dropped[1], drop0, drop1));
    end
    if (now.crc[0] - baseline.crc[0] != crc_frame || now.crc[1] - baseline.crc[1] != crc_control) begin
      fail($sformatf("%s: CRC errors %0d %0d, expected %0d %0d", name,
                     now.crc[0] - baseline.crc[0], now.crc[1] - baseline.crc[1], crc_frame, crc_control));
    end
  endtask

  task automatic check_sequence(string name);
    for (int c = 0; c < 2; c++) begin
      if (expected_seq[c] !== 5'(sequence_model[c])) begin
        fail($sformatf("%s: expected_seq[%0d] %0d, model %0d", name, c, expected_seq[c], sequence_model[c] % 32));
      end
    end
  endtask

  // Waits until every expected word has left, then checks the credit limits.
  task automatic drain(string name, int limit = 4000);
    int waited;
    waited = 0;
    step(20);
    while ((expected_isp[0].size() != 0 || expected_isp[1].size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    step(10);
    if (expected_isp[0].size() != 0 || expected_isp[1].size() != 0) begin
      fail($sformatf("%s: %0d and %0d ISP words never arrived", name, expected_isp[0].size(), expected_isp[1].size()));
    end
    for (int c = 0; c < 2; c++) begin
      if (credit_limit[c] !== 11'(credit_expected[c])) begin
        fail($sformatf("%s: credit_limit[%0d] %0d, expected %0d", name, c, credit_limit[c], credit_expected[c]));
      end
    end
  endtask

  // Sends a frame of class cls with the model's next sequence, expecting it stored.
  function automatic void good_frame(int cls, bit sop, bit eop, int bytes);
    add_frame(cls, sequence_model[cls], sop, eop, bytes);
    sequence_model[cls] = (sequence_model[cls] + 1) % 32;
  endfunction

  function automatic void good_packet(int cls, int bytes);
    int left;
    left = bytes;
    while (left > 272) begin
      good_frame(cls, left == bytes, 1'b0, 272);
      left -= 272;
    end
    good_frame(cls, left == bytes, 1'b1, left);
  endfunction

  // Credits free as a sender sees them: limit less the words sent.
  function automatic int free_credits(int cls);
    return (int'(credit_limit[cls]) - credit_expected[cls] + 512 + 4096) % 2048;
  endfunction

  // Words held in the buffer: sent less drained.
  function automatic int held_words(int cls);
    return (credit_expected[cls] - int'(credit_limit[cls]) + 4096) % 2048;
  endfunction

  // The caller may send in the first cycle after the reset ends.
  task automatic do_reset(int cycles);
    reset = 1'b1;
    step(cycles);
    reset = 1'b0;
    in_reset_window = 1'b1;
    fork
      begin
        step(1);
        in_reset_window = 1'b0;
      end
    join_none
    for (int c = 0; c < 2; c++) begin
      expected_isp[c].delete();
      credit_expected[c]   = 512;
      sequence_model[c]    = 0;
    end
    packet_class = -1;
  endtask

  // TESTS
  events_t baseline;

  initial begin
    row_valid       = 1'b0;
    row_data        = '0;
    row_ctrl        = '0;
    link_up         = 1'b1;
    partner_restart = 1'b0;
    isp_ready       = 1'b1;
    in_reset_window = 1'b0;
    do_reset(5);

    // Good frames of 1 to 34 words, both classes
    ready_mode = 2;
    baseline = snapshot();
    for (int words = 1; words <= 34; words++) begin
      for (int c = 0; c < 2; c++) begin
        good_packet(c, 8 * (words - 1) + $urandom_range(1, 8));
      end
    end
    good_packet(0, 272 * 3 + 5);
    good_packet(1, 272 * 2);
    send_stream();
    drain("good frames");
    check_events("good frames", baseline, 0, 0, 0, 0, 0, 0, 0, 0);
    check_sequence("good frames");

    // Back-to-back rows: three in a row fit the gearbox queue
    baseline = snapshot();
    row_gap_min = 0;
    row_gap_max = 0;
    good_packet(0, 24);
    send_stream();
    step(2);
    good_packet(1, 9);
    send_stream();
    row_gap_min = 1;
    row_gap_max = 3;
    drain("back to back");
    check_events("back to back", baseline, 0, 0, 0, 0, 0, 0, 0, 0);
    check_sequence("back to back");

    // Five rows in a row overflow the queue: the frame that lost words fails
    // when the next header arrives, and its replay is stored.
    baseline = snapshot();
    row_gap_min = 0;
    row_gap_max = 0;
    good_packet(0, 24);
    add_frame(1, sequence_model[1], 1'b1, 1'b1, 9, CORRUPT_NONE, 1'b0);
    send_stream();
    row_gap_min = 1;
    row_gap_max = 3;
    step(5);
    good_packet(1, 9);
    send_stream();
    drain("queue overflow");
    check_events("queue overflow", baseline, 0, 1, 0, 0, 0, 0, 1, 0);
    check_sequence("queue overflow");

    // CRC error, then a frame ahead, then the expected frame, then a second error
    baseline = snapshot();
    add_frame(0, sequence_model[0], 1'b1, 1'b1, 40, CORRUPT_CRC, 1'b0);
    add_frame(0, (sequence_model[0] + 1) % 32, 1'b1, 1'b1, 40, CORRUPT_NONE, 1'b0);
    good_packet(0, 40);
    add_frame(0, sequence_model[0], 1'b1, 1'b1, 200, CORRUPT_CRC, 1'b0);
    good_packet(0, 200);
    send_stream();
    drain("CRC errors");
    check_events("CRC errors", baseline, 2, 0, 0, 0, 1, 0, 2, 0);
    check_sequence("CRC errors");

    // Symbol and length errors, one NAK until the expected frame arrives
    baseline = snapshot();
    add_frame(1, sequence_model[1], 1'b1, 1'b1, 30, CORRUPT_SYMBOL, 1'b0);
    add_frame(1, sequence_model[1], 1'b1, 1'b1, 8, CORRUPT_LENGTH, 1'b0, 2);
    add_frame(1, sequence_model[1], 1'b1, 1'b0, 100, CORRUPT_NONE, 1'b0);
    add_frame(1, sequence_model[1], 1'b1, 1'b1, 272, CORRUPT_LENGTH, 1'b0, 1);
    good_packet(1, 64);
    send_stream();
    drain("symbol and length errors");
    check_events("symbol and length errors", baseline, 0, 1, 0, 0, 0, 0, 4, 0);
    check_sequence("symbol and length errors");

    // Sequence ahead and behind
    baseline = snapshot();
    add_frame(0, (sequence_model[0] + 15) % 32, 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    add_frame(0, (sequence_model[0] + 3) % 32, 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    add_frame(0, (sequence_model[0] + 31) % 32, 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    add_frame(0, (sequence_model[0] + 16) % 32, 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    add_frame(1, (sequence_model[1] + 30) % 32, 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    good_packet(0, 16);
    good_packet(1, 16);
    send_stream();
    drain("sequence");
    check_events("sequence", baseline, 1, 0, 2, 1, 4, 1, 0, 0);
    check_sequence("sequence");

    // Frames outside UP are ignored
    link_up = 1'b0;
    baseline = snapshot();
    add_frame(0, sequence_model[0], 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    add_frame(1, sequence_model[1], 1'b1, 1'b1, 16, CORRUPT_CRC, 1'b0);
    send_stream();
    step(20);
    link_up = 1'b1;
    drain("link down");
    check_events("link down", baseline, 0, 0, 0, 0, 0, 0, 0, 0);
    check_sequence("link down");

    // Control and INIT words in either half of a row
    begin
      logic [63:0] word;
      int          count_before;
      count_before = ctl_count;
      baseline = snapshot();
      for (int half = 0; half < 2; half++) begin
        for (int init = 0; init < 2; init++) begin
          word = control_word(1'(init), $urandom, 1'($urandom), $urandom, $urandom, 1'($urandom), $urandom, 1'($urandom));
          if (half == 0) begin
            send_row(word, 8'h01, filler_word(), 8'h01);
          end
          else begin
            send_row(filler_word(), 8'h01, word, 8'h01);
          end
          // registered at the end of the cycle after row_valid
          if (ctl_valid !== 1'b1 || ctl_word !== word || ctl_is_init !== 1'(init)) begin
            fail($sformatf("control word in half %0d, init %0d: ctl_valid %b word %h", half, init, ctl_valid, ctl_word));
          end
          step();
          if (ctl_valid !== 1'b0) begin
            fail("ctl_valid longer than one cycle");
          end
          step(2);
        end
      end
      // after a trailer in the first half, with a frame around it
      good_packet(1, 8);
      word = control_word(1'b0, 1, 1'b0, 100, 2, 1'b1, 200, 1'b0);
      push_word(word, 8'h01);
      send_stream();
      step(5);
      if (last_ctl_word !== word || last_ctl_init !== 1'b0) begin
        fail("control word after a trailer not seen");
      end
      // bad CRC and a symbol error: not given, counted
      word = control_word(1'b0, 3, 1'b0, 7, 4, 1'b0, 9, 1'b0);
      word[20] ^= 1'b1;
      send_row(filler_word(), 8'h01, word, 8'h01);
      step(3);
      word = control_word(1'b1, 3, 1'b0, 7, 4, 1'b0, 9, 1'b1);
      send_row(word, 8'h05, filler_word(), 8'h01);
      step(3);
      drain("control words");
      if (ctl_count - count_before != 5) begin
        fail($sformatf("control words given: %0d, expected 5", ctl_count - count_before));
      end
      check_events("control words", baseline, 0, 0, 0, 0, 0, 0, 0, 2);
    end

    // Buffer full with isp_ready low, then an uncovered frame and a frame with
    // a corrupted class bit; every earlier word must come out intact.
    ready_mode = 0;
    baseline = snapshot();
    step(20);
    for (int f = 0; f < 14; f++) begin
      good_frame(0, f == 0, 1'b0, 272);
    end
    send_stream();
    step(20);
    begin
      int free;
      free = free_credits(0);
      if (free < 2 || free > 34) begin
        fail($sformatf("full buffer: %0d credits free after 14 frames", free));
      end
      // uncovered: 34 words need 35 credits
      add_frame(0, sequence_model[0], 1'b0, 1'b0, 272, CORRUPT_NONE, 1'b0);
      // the packet's last frame takes exactly the credits left
      good_frame(0, 1'b0, 1'b1, 8 * (free - 1));
      add_frame(1, sequence_model[1], 1'b1, 1'b1, 272, CORRUPT_CLASS, 1'b0);
      add_frame(0, sequence_model[0], 1'b1, 1'b1, 8, CORRUPT_NONE, 1'b0);
      send_stream();
      step(20);
    end
    if (free_credits(0) != 0) begin
      fail($sformatf("full buffer: %0d credits free, expected 0", free_credits(0)));
    end
    check_events("full buffer", baseline, 2, 0, 0, 0, 2, 0, 1, 0);
    ready_mode = 2;
    drain("full buffer");
    check_sequence("full buffer");
    baseline = snapshot();
    good_packet(1, 272);
    good_packet(0, 8);
    send_stream();
    drain("after full buffer");
    check_events("after full buffer", baseline, 0, 0, 0, 0, 0, 0, 0, 0);

    // Partner restart with a packet open: abort entry behind the stored frames
    ready_mode = 0;
    step(20);
    baseline = snapshot();
    good_frame(1, 1'b1, 1'b0, 272);
    good_frame(1, 1'b0, 1'b0, 272);
    good_frame(0, 1'b1, 1'b1, 20);
    send_stream();
    step(20);
    begin
      int hold[2];
      hold[0] = held_words(0);
      hold[1] = held_words(1) + 1;
      link_up = 1'b0;
      partner_restart = 1'b1;
      step();
      partner_restart = 1'b0;
      step(3);
      // fourth cycle after the pulse
      expect_abort(1);
      for (int c = 0; c < 2; c++) begin
        if (expected_seq[c] !== 5'd0) begin
          fail($sformatf("restart: expected_seq[%0d] %0d", c, expected_seq[c]));
        end
        if (credit_limit[c] !== 11'(512 - hold[c])) begin
          fail($sformatf("restart: credit_limit[%0d] %0d, expected %0d", c, credit_limit[c], 512 - hold[c]));
        end
        sequence_model[c]  = 0;
        credit_expected[c] = 512;
      end
    end
    step(10);
    link_up = 1'b1;
    // a continuation frame with no packet open is acknowledged and dropped
    add_frame(1, 0, 1'b0, 1'b1, 40, CORRUPT_NONE, 1'b0);
    sequence_model[1] = 1;
    good_packet(1, 50);
    good_packet(0, 30);
    send_stream();
    ready_mode = 2;
    drain("restart");
    check_events("restart", baseline, 0, 0, 0, 0, 0, 0, 0, 0);
    check_sequence("restart");

    // Partner restart with the buffer full and a packet open: the abort entry
    // waits for space. Closed frames first, sized from the credits, then an
    // open packet of 13 full frames takes the rest.
    ready_mode = 0;
    step(20);
    baseline = snapshot();
    good_frame(0, 1'b1, 1'b1, 8 * 20);
    send_stream();
    step(20);
    begin
      int rest;
      int hold;
      rest = free_credits(0) - 13 * 35;
      while (rest > 0) begin
        int take;
        take = (rest > 35) ? 35 : rest;
        if (rest - take == 1) begin
          take = take - 2;
        end
        good_frame(0, 1'b1, 1'b1, 8 * (take - 1));
        rest -= take;
      end
      for (int f = 0; f < 13; f++) begin
        good_frame(0, f == 0, 1'b0, 272);
      end
      send_stream();
      step(20);
      if (free_credits(0) != 0) begin
        fail($sformatf("full buffer before restart: %0d credits free", free_credits(0)));
      end
      hold = held_words(0) + 1;
      link_up = 1'b0;
      partner_restart = 1'b1;
      step();
      partner_restart = 1'b0;
      step(3);
      expect_abort(0);
      if (credit_limit[0] !== 11'((512 - hold + 2048) % 2048)) begin
        fail($sformatf("restart with full buffer: credit_limit %0d, expected %0d", credit_limit[0],
                       (512 - hold + 2048) % 2048));
      end
    end
    for (int c = 0; c < 2; c++) begin
      sequence_model[c]  = 0;
      credit_expected[c] = 512;
    end
    step(10);
    // The limit now reads 2047, so a sender may send; the frame finds the
    // abort entry still waiting and is dropped and NAKed.
    link_up = 1'b1;
    add_frame(0, 0, 1'b1, 1'b1, 16, CORRUPT_NONE, 1'b0);
    send_stream();
    step(20);
    ready_mode = 2;
    drain("restart with full buffer");
    good_packet(0, 100);
    send_stream();
    drain("after restart with full buffer");
    check_events("restart with full buffer", baseline, 1, 0, 0, 0, 1, 0, 0, 0);
    check_sequence("restart with full buffer");

    // Partner restart in the middle of a frame: the frame is discarded and
    // the abort entry follows the packet's stored frame.
    ready_mode = 0;
    step(20);
    baseline = snapshot();
    good_frame(0, 1'b1, 1'b0, 272);
    send_stream();
    step(20);
    add_frame(0, sequence_model[0], 1'b0, 1'b1, 100, CORRUPT_NONE, 1'b0);
    send_rows(4);
    link_up = 1'b0;
    partner_restart = 1'b1;
    step();
    partner_restart = 1'b0;
    send_rows(100);
    expect_abort(0);
    for (int c = 0; c < 2; c++) begin
      sequence_model[c]  = 0;
      credit_expected[c] = 512;
    end
    step(20);
    link_up = 1'b1;
    ready_mode = 2;
    good_packet(0, 20);
    send_stream();
    drain("restart inside a frame");
    check_events("restart inside a frame", baseline, 0, 0, 0, 0, 0, 0, 0, 0);
    check_sequence("restart inside a frame");

    // Reset in mid-traffic with isp_ready low, then traffic in the first cycle after it
    ready_mode = 0;
    good_packet(0, 500);
    good_packet(1, 300);
    send_stream();
    step(30);
    do_reset(5);
    if (credit_limit[0] !== 11'd512 || credit_limit[1] !== 11'd512 || expected_seq !== '0) begin
      fail("state after reset");
    end
    good_packet(1, 33);
    good_packet(0, 250);
    send_stream();
    step(20);
    ready_mode = 1;
    drain("after reset");
    check_sequence("after reset");

    // Sequence numbers wrap
    ready_mode = 2;
    for (int f = 0; f < 40; f++) begin
      good_packet(f % 2, 8 + f);
    end
    send_stream();
    drain("wrap");
    check_sequence("wrap");

    for (int i = 0; i < CASES; i++) begin
      $display("case %-44s %0d", case_name[i], case_count[i]);
      if (case_count[i] == 0) begin
        fail($sformatf("case never reached: %s", case_name[i]));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_llb_rx_path");
    end
    else begin
      $fatal(1, "FAIL tb_llb_rx_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_llb_rx_path: time-out");
  end

endmodule
