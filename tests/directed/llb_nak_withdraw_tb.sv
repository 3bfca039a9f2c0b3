// Directed test: a NAK withdrawn by the store of its frame never leaves with the next expected sequence.
`timescale 1ns/1ps

module llb_nak_withdraw_tb;

  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [7:0] SYMBOL_MARKER  = 8'hBC;
  localparam logic [7:0] SYMBOL_FILLER  = 8'h1C;
  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  localparam logic [7:0] REG_NAKS_SENT = 8'h05;

  localparam int GAP_MIN       = 2;          // rows from the damaged trailer to the good header
  localparam int GAP_MAX       = 20;
  localparam int ALIGN_STEPS   = 18;         // start offsets after a block header, one row apart
  localparam int ACK_WAIT_ROWS = 400;
  localparam int STATUS_WAIT   = 80;         // ring cycles, above the status copy age of 64
  localparam int STATUS_EVERY  = 50;         // exchanges between NAKS_SENT reads

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  ctrl;
  } row_t;

  typedef struct {
    row_t   row;
    longint due;
  } scheduled_row_t;

  // CLOCKS
  realtime core_period = 0.909;
  logic    core_clk    = 1'b0;
  logic    phy_clk     = 1'b0;
  logic    ring_clk    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      begin
        #(0.3);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(1.1);
        forever #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;
      end
      begin
        #(2.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // DEVICE UNDER TEST
  logic         core_rst_n    = 1'b0;
  logic         phy_rst_n     = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         isp_valid;
  logic [63:0]  isp_data;
  logic [7:0]   isp_keep;
  logic         isp_last;
  logic         isp_tc;
  logic         isp_error;
  logic         cam_valid     = 1'b0;
  logic         cam_ready;
  logic [63:0]  cam_data      = '0;
  logic [7:0]   cam_keep      = '0;
  logic         cam_last      = 1'b0;
  logic         cam_tc        = 1'b0;
  logic [127:0] phy_rx_data   = '0;
  logic [15:0]  phy_rx_ctrl   = '0;
  logic [3:0]   phy_rx_valid  = '0;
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

  // ERRORS
  int errors = 0;
  int exchange_number = -1;
  int first_failing = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // CRC-16/CCITT, preset ones, no final inversion
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int step = 0; step < 8; step++) begin
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_bytes(input logic [15:0] crc, input logic [63:0] word, input int first,
                                            input int last);
    logic [15:0] value;
    value = crc;
    for (int index = first; index <= last; index++) begin
      value = crc_byte(value, word[8*index +: 8]);
    end
    return value;
  endfunction

  // Pseudo-random draws, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 64'(high - low + 1));
  endfunction

  // RING ACCESS
  // The bridge is the only node, so every transaction has hop count 0.
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    header = {1'b0, 1'b0, 6'd0, address};
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_data  = 16'h0000;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== (header | 16'h4000)) begin
      fail($sformatf("ring read of %02x: header back as %b/%04x", address, ring_out_valid, ring_out_data));
    end
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1) fail($sformatf("ring read of %02x: no data flit back", address));
    value = ring_out_data;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // CAMERA TRAFFIC
  // Packets of two to four 272-byte frames and a shorter last frame, the
  // classes taking turns, so the block always has a long frame to send.
  bit          camera_on = 1'b0;
  int          packet_words_left = 0;
  int          packet_last_bytes;
  logic        packet_class = 1'b1;
  longint      camera_packets = 0;

  always @(posedge core_clk) begin
    if (cam_valid && cam_ready === 1'b1) begin
      packet_words_left--;
    end
    if (!camera_on && (!cam_valid || cam_ready === 1'b1)) begin
      cam_valid <= 1'b0;
    end
    else if (!cam_valid || cam_ready === 1'b1) begin
      int bytes;
      if (packet_words_left == 0) begin
        bytes             = 272 * random_range(2, 4) + random_range(1, 272);
        packet_words_left = (bytes + 7) / 8;
        packet_last_bytes = bytes - 8 * (packet_words_left - 1);
        packet_class      = ~packet_class;
        camera_packets++;
      end
      cam_valid <= 1'b1;
      cam_data  <= random_next();
      cam_tc    <= packet_class;
      cam_last  <= packet_words_left == 1;
      cam_keep  <= packet_words_left == 1 ? 8'((16'd1 << packet_last_bytes) - 16'd1) : 8'hFF;
    end
  end

  // PARTNER RECEIVE
  // Rows are sampled at the edge after the one that launched them. Frames
  // of the block are stored in sequence order, and the ISP side is taken
  // as drained at once, so each stored frame returns its words as credit.
  bit          bridge_init_seen;           // a good INIT word in this visit
  bit          bridge_restart_seen;        // one with restart set
  bit          bridge_up;                  // a control word after it
  logic [4:0]  acknowledged [2] = '{default: 5'd0};
  logic [10:0] credit_limit [2] = '{default: 11'd0};
  logic [4:0]  partner_expected [2] = '{default: 5'd0};
  logic [10:0] partner_limit [2] = '{default: 11'd512};
  bit          in_block_frame;
  logic        block_class;
  logic [4:0]  block_sequence;
  int          block_words;
  longint      block_headers = 0;
  longint      block_frames_stored = 0;

  // NAK CHECKS
  // A class is armed from its damaged frame until a NAK for it is seen or
  // the store shows in the acknowledgement. Only an armed class may NAK,
  // and only with the expected sequence of the damaged frame.
  bit          armed [2] = '{default: 1'b0};
  logic [4:0]  armed_sequence [2];
  bit          exchange_nak [2] = '{default: 1'b0};
  bit          exchange_late [2] = '{default: 1'b0};     // a NAK after the store
  bit          exchange_withdrawn [2] = '{default: 1'b0};
  longint      nak_words = 0;
  longint      nak_words_good = 0;
  int          bad_exchanges = 0;

  task automatic check_control(input logic [63:0] word);
    logic [4:0] expected_field [2];
    logic       nak_field [2];
    expected_field[0] = word[12:8];
    expected_field[1] = word[29:25];
    nak_field[0]      = word[13];
    nak_field[1]      = word[30];
    if (nak_field[0] || nak_field[1]) nak_words++;
    for (int c = 0; c < 2; c++) begin
      if (nak_field[c]) begin
        if (!armed[c]) begin
          fail($sformatf("exchange %0d class %0d: NAK with no damaged frame outstanding, expected %0d, word %016x",
                         exchange_number, c, expected_field[c], word));
          if (first_failing < 0) first_failing = exchange_number;
        end
        else if (expected_field[c] != armed_sequence[c]) begin
          fail($sformatf("exchange %0d class %0d s %0d: NAK with expected sequence %0d, word %016x", exchange_number,
                         c, armed_sequence[c], expected_field[c], word));
          if (first_failing < 0) first_failing = exchange_number;
          bad_exchanges++;
          exchange_late[c] = 1'b1;
          armed[c]        = 1'b0;
        end
        else begin
          nak_words_good++;
          exchange_nak[c] = 1'b1;
          armed[c]        = 1'b0;
        end
      end
      else if (armed[c] && expected_field[c] == 5'(armed_sequence[c] + 5'd1)) begin
        exchange_withdrawn[c] = 1'b1;
        armed[c]         = 1'b0;
      end
    end
  endtask

  always @(posedge phy_clk) begin
    bit marker;
    marker = (phy_tx_data == {16{SYMBOL_MARKER}}) && (phy_tx_ctrl == 16'hFFFF);
    for (int half = 0; half < 2 && !marker && phy_tx_valid === 4'hF; half++) begin
      logic [63:0] word;
      logic [7:0]  flags;
      word  = phy_tx_data[64*half +: 64];
      flags = phy_tx_ctrl[8*half +: 8];
      if (flags == 8'h00) begin
        if (in_block_frame) block_words++;
      end
      else if (flags == 8'h01 && word[7:0] == SYMBOL_HEADER) begin
        in_block_frame = 1'b1;
        block_class    = word[13];
        block_sequence = word[12:8];
        block_words    = 0;
        block_headers++;
      end
      else if (flags == 8'h01 && word[7:0] == SYMBOL_TRAILER) begin
        if (in_block_frame && block_sequence == partner_expected[block_class]) begin
          partner_expected[block_class]++;
          partner_limit[block_class] += 11'(block_words + 1);
          block_frames_stored++;
        end
        in_block_frame = 1'b0;
      end
      else if (flags == 8'h01 && word[63:48] == crc_bytes(16'hFFFF, word, 1, 5)) begin
        if (word[7:0] == SYMBOL_INIT) begin
          bridge_init_seen = 1'b1;
          if (word[42]) bridge_restart_seen = 1'b1;
        end
        else if (word[7:0] == SYMBOL_CONTROL) begin
          if (bridge_init_seen) bridge_up = 1'b1;
          acknowledged[0] = word[12:8];
          acknowledged[1] = word[29:25];
          credit_limit[0] = word[24:14];
          credit_limit[1] = word[41:31];
          check_control(word);
        end
      end
    end
  end

  // PARTNER TRANSMIT
  // Markers every 64 rows, INIT words every 4 rows until the block is UP,
  // then control words every 32 rows with the acknowledgements and credit
  // limits of the block's frames. Scheduled frame rows go first once due.
  scheduled_row_t frame_rows [$];
  longint         partner_row = 0;          // rows driven
  int             rows_since_marker = 0;
  int             rows_since_init = 0;
  int             rows_since_control = 0;

  function automatic logic [63:0] link_word(input logic [7:0] symbol, input logic seen, input logic restart_seen);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = symbol;
    word[12:8]  = partner_expected[0];
    word[24:14] = partner_limit[0];
    word[29:25] = partner_expected[1];
    word[41:31] = partner_limit[1];
    word[43]    = seen;
    word[44]    = restart_seen;
    word[63:48] = crc_bytes(16'hFFFF, word, 1, 5);
    return word;
  endfunction

  always @(posedge phy_clk) begin
    logic [127:0] data;
    logic [15:0]  ctrl;
    partner_row++;
    rows_since_marker++;
    rows_since_init++;
    rows_since_control++;
    data = {64'(SYMBOL_FILLER), 64'(SYMBOL_FILLER)};
    ctrl = 16'h0101;
    if (frame_rows.size() != 0 && partner_row >= frame_rows[0].due) begin
      {data, ctrl} = frame_rows.pop_front().row;
    end
    else if (rows_since_marker >= 64) begin
      data              = {16{SYMBOL_MARKER}};
      ctrl              = 16'hFFFF;
      rows_since_marker = 0;
    end
    else if (!bridge_up && rows_since_init >= 4) begin
      data[63:0]      = link_word(SYMBOL_INIT, bridge_init_seen, bridge_restart_seen);
      rows_since_init = 0;
    end
    else if (bridge_up && rows_since_control >= 32) begin
      data[63:0]         = link_word(SYMBOL_CONTROL, 1'b0, 1'b0);
      rows_since_control = 0;
    end
    phy_rx_data  <= data;
    phy_rx_ctrl  <= ctrl;
    phy_rx_valid <= 4'hF;
  end

  // FRAMES
  // A one-frame packet of the given bytes, as rows from the given row on.
  // The damaged copy has one CRC bit flipped. Returns the trailer's row.
  logic [4:0]  sequence_next [2] = '{default: 5'd0};
  logic [10:0] credits_used [2] = '{default: 11'd0};

  function automatic longint schedule_frame(input logic frame_class, input logic [63:0] payload [], input int bytes,
                                            input bit damaged, input longint start_row);
    logic [63:0] words [$];
    logic [63:0] header;
    logic [63:0] trailer;
    logic [15:0] crc;
    int          payload_words;

    header        = '0;
    header[7:0]   = SYMBOL_HEADER;
    header[12:8]  = sequence_next[frame_class];
    header[13]    = frame_class;
    header[14]    = 1'b1;
    crc           = crc_bytes(16'hFFFF, header, 1, 7);
    payload_words = (bytes + 7) / 8;
    words.push_back(header);
    for (int index = 0; index < payload_words; index++) begin
      int count;
      count = bytes - 8 * index > 8 ? 8 : bytes - 8 * index;
      crc   = crc_bytes(crc, payload[index], 0, count - 1);
      words.push_back(payload[index]);
    end

    trailer        = '0;
    trailer[7:0]   = SYMBOL_TRAILER;
    trailer[16:8]  = 9'(bytes);
    trailer[17]    = 1'b1;
    trailer[63:48] = crc_bytes(crc, trailer, 1, 5);
    if (damaged) trailer[48 + random_range(0, 15)] ^= 1'b1;
    words.push_back(trailer);

    for (int index = 0; index < words.size(); index += 2) begin
      scheduled_row_t entry;
      entry.row.data[63:0] = words[index];
      entry.row.ctrl[7:0]  = (index == 0 || index == words.size() - 1) ? 8'h01 : 8'h00;
      if (index + 1 < words.size()) begin
        entry.row.data[127:64] = words[index + 1];
        entry.row.ctrl[15:8]   = (index + 1 == words.size() - 1) ? 8'h01 : 8'h00;
      end
      else begin
        entry.row.data[127:64] = 64'(SYMBOL_FILLER);
        entry.row.ctrl[15:8]   = 8'h01;
      end
      entry.due = start_row + index / 2;
      frame_rows.push_back(entry);
    end
    return start_row + (words.size() - 1) / 2;
  endfunction

  task automatic wait_rows(input int rows);
    repeat (rows) @(posedge phy_clk);
  endtask

  task automatic wait_link_up();
    realtime start;
    start = $realtime;
    while (!bridge_up) begin
      @(posedge phy_clk);
      if ($realtime - start > 20000.0) begin
        $display("FAIL llb_nak_withdraw_tb: link not UP");
        $fatal(1, "link not UP");
      end
    end
  endtask

  // EXCHANGE
  // The partner starts a damaged frame some rows after a header of the
  // block appears, so the NAK waits behind the block's frame, and sends the
  // same frame good a few rows after the damaged trailer. Stepping both
  // offsets moves the store across the end of the block's frame.
  int          withdrawn_exchanges = 0;
  logic [15:0] naks_sent_start;
  logic [15:0] naks_sent_last;

  task automatic run_exchange(input int number, input logic frame_class, input int align, input int gap,
                              input int bytes);
    logic [63:0] payload [];
    logic [10:0] available;
    longint      headers_before;
    longint      trailer_row;
    realtime     start;
    logic [4:0]  damaged_sequence;
    string       outcome;

    exchange_number  = number;
    damaged_sequence = sequence_next[frame_class];
    payload          = new[(bytes + 7) / 8];
    foreach (payload[index]) begin
      payload[index] = random_next();
      if (8 * index + 8 > bytes) payload[index] &= (64'd1 << (8 * (bytes - 8 * index))) - 64'd1;
    end

    // CREDIT
    start     = $realtime;
    available = credit_limit[frame_class] - credits_used[frame_class];
    while (available < 11'(payload.size() + 1) || available > 11'd512) begin
      @(posedge phy_clk);
      available = credit_limit[frame_class] - credits_used[frame_class];
      if ($realtime - start > ACK_WAIT_ROWS * PHY_PERIOD) begin
        fail($sformatf("exchange %0d class %0d s %0d: no credit for %0d words", number, frame_class,
                       damaged_sequence, payload.size() + 1));
        break;
      end
    end
    credits_used[frame_class] += 11'(payload.size() + 1);

    // ALIGNMENT
    headers_before = block_headers;
    start          = $realtime;
    while (block_headers == headers_before) begin
      @(posedge phy_clk);
      if ($realtime - start > ACK_WAIT_ROWS * PHY_PERIOD) begin
        fail($sformatf("exchange %0d: no frame from the block for %0d rows", number, ACK_WAIT_ROWS));
        break;
      end
    end
    wait_rows(align);

    // DAMAGED FRAME, THEN GOOD
    @(posedge phy_clk);
    #(DRIVE_DELAY);
    armed[frame_class]              = 1'b1;
    armed_sequence[frame_class]     = damaged_sequence;
    exchange_nak[frame_class]       = 1'b0;
    exchange_late[frame_class]      = 1'b0;
    exchange_withdrawn[frame_class] = 1'b0;
    trailer_row = schedule_frame(frame_class, payload, bytes, 1'b1, partner_row + 1);
    void'(schedule_frame(frame_class, payload, bytes, 1'b0, trailer_row + gap));

    // STORE
    start = $realtime;
    while (acknowledged[frame_class] != 5'(damaged_sequence + 5'd1)) begin
      @(posedge phy_clk);
      if ($realtime - start > ACK_WAIT_ROWS * PHY_PERIOD) begin
        fail($sformatf("exchange %0d class %0d s %0d: not acknowledged %0d rows on", number, frame_class,
                       damaged_sequence, ACK_WAIT_ROWS));
        break;
      end
    end
    sequence_next[frame_class]++;
    if (exchange_withdrawn[frame_class]) withdrawn_exchanges++;
    if (armed[frame_class]) begin
      fail($sformatf("exchange %0d class %0d s %0d: acknowledged with the class still armed", number, frame_class,
                     damaged_sequence));
      armed[frame_class] = 1'b0;
    end
    if (exchange_late[frame_class]) outcome = "NAK after the store";
    else if (exchange_nak[frame_class]) outcome = "NAK sent";
    else if (exchange_withdrawn[frame_class]) outcome = "withdrawn";
    else outcome = "no NAK and no store seen";
    $display("exchange %0d class %0d s %0d, %0d bytes, %0d rows after a block header, gap %0d rows: %s", number,
             frame_class, damaged_sequence, bytes, align, gap, outcome);
  endtask

  task automatic check_naks_sent();
    logic [15:0] value;
    wait_ring(STATUS_WAIT);
    ring_read(REG_NAKS_SENT, value);
    if (16'(value - naks_sent_start) != 16'(nak_words)) begin
      fail($sformatf("exchange %0d: NAKS_SENT rose by %0d, %0d control words with a NAK seen", exchange_number,
                     16'(value - naks_sent_start), nak_words));
    end
    naks_sent_last = value;
  endtask

  // Bytes of a frame of 1 to 24 whose trailer is in word 0 (1 to 8 and 17
  // to 24 bytes) or word 1 (9 to 16 bytes) of its row.
  function automatic int frame_bytes(input int trailer_word);
    int bytes;
    if (trailer_word != 0) return random_range(9, 16);
    bytes = random_range(1, 16);
    return bytes > 8 ? bytes + 8 : bytes;
  endfunction

  // SEQUENCE
  // Classes alternate. Each class runs every start offset, at each the gaps
  // one row apart, and at each gap the trailer in word 0 and in word 1 of
  // its row, which moves the store by half a row. Both ends send their rows
  // on phy_clk, so finer phases come only from the drift of core_clk
  // against it. Two such sweeps run unless +exchanges says otherwise.
  localparam int HALF_STEPS = 2 * (GAP_MAX - GAP_MIN + 1);

  initial begin
    int seed;
    int exchanges;
    exchanges = 2 * 2 * ALIGN_STEPS * HALF_STEPS;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed);
    void'($value$plusargs("exchanges=%d", exchanges));

    // An exchange takes well under 1 us, a NAKS_SENT read about 0.9 us.
    fork
      begin
        #(100_000.0 + 2_000.0 * exchanges);
        $display("FAIL llb_nak_withdraw_tb: watchdog in exchange %0d", exchange_number);
        $fatal(1, "watchdog");
      end
    join_none

    #(50.0);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    wait_link_up();
    camera_on = 1'b1;
    wait_ring(STATUS_WAIT);
    ring_read(REG_NAKS_SENT, naks_sent_start);
    naks_sent_last = naks_sent_start;

    for (int number = 0; number < exchanges; number++) begin
      int step;
      int half;
      step = number / 2;
      half = step % HALF_STEPS;
      run_exchange(number, 1'(number % 2), (step / HALF_STEPS) % ALIGN_STEPS, GAP_MIN + half / 2,
                   frame_bytes(half % 2));
      if ((number + 1) % STATUS_EVERY == 0) check_naks_sent();
    end
    camera_on = 1'b0;
    check_naks_sent();

    $display("summary: %0d exchanges, %0d NAK words seen, %0d of them with the damaged frame's sequence, %0d exchanges with the NAK withdrawn, NAKS_SENT delta %0d",
             exchanges, nak_words, nak_words_good, withdrawn_exchanges, 16'(naks_sent_last - naks_sent_start));
    $display("block: %0d camera packets, %0d frames stored by the partner", camera_packets, block_frames_stored);
    if (first_failing >= 0) begin
      $display("first failing exchange %0d, %0d exchanges with a NAK after the store", first_failing, bad_exchanges);
    end

    if (errors == 0) begin
      $display("PASS llb_nak_withdraw_tb");
      $finish;
    end
    $display("FAIL llb_nak_withdraw_tb: %0d errors", errors);
    $fatal(1, "%0d errors", errors);
  end

endmodule
