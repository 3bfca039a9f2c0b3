// Testbench of the transmit stream: camera packets at full rate, checked frame by frame by a link partner.
`timescale 1ns/1ps

module llb_stream_tb;

  localparam realtime PHY_PERIOD  = 3.430;
  localparam realtime RING_PERIOD = 10.0;

  localparam logic [7:0] SYMBOL_MARKER  = 8'hBC;
  localparam logic [7:0] SYMBOL_FILLER  = 8'h1C;
  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  localparam int FRAME_BYTES       = 272;
  localparam int INIT_SPACE        = 4;       // partner rows from one INIT word to the next in INIT
  localparam int CONTROL_SPACE     = 32;      // partner rows from one control word to the next, at least
  localparam int KEEPALIVE_ROWS    = 992;
  localparam int MARKER_SPACE_INIT = 64;
  localparam int MARKER_SPACE_UP   = 1024;
  localparam int ANSWER_GAP_ROWS   = 1200;    // lane rows after our last answer, above the 1,087 that the bridge needs
  localparam int ANSWER_ROWS_MAX   = 150;     // rows from the partner's INIT word to the answer on the lanes
  localparam int LINK_UP_ROWS_MAX  = 300;     // rows after the link comes up in which answers to the handshake may come
  localparam int DRAIN_ROWS        = 400;     // quiet rows after the last frame in which nothing may be replayed

  typedef enum int {
    WORD_PAYLOAD,
    WORD_FILLER,
    WORD_HEADER,
    WORD_TRAILER,
    WORD_CONTROL,
    WORD_INIT,
    WORD_ERROR
  } word_kind_e;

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
  logic         core_rst_n   = 1'b0;
  logic         phy_rst_n    = 1'b0;
  logic         ring_rst_n   = 1'b0;
  logic         isp_valid;
  logic [63:0]  isp_data;
  logic [7:0]   isp_keep;
  logic         isp_last;
  logic         isp_tc;
  logic         isp_error;
  logic         cam_valid    = 1'b0;
  logic         cam_ready;
  logic [63:0]  cam_data     = '0;
  logic [7:0]   cam_keep     = '0;
  logic         cam_last     = 1'b0;
  logic         cam_tc       = 1'b0;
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

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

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

  // CAMERA
  // Packets leave back to back with cam_valid held at 1, so the camera
  // port never waits on the source. keep and tc carry junk where the
  // bridge does not read them.
  typedef logic [7:0] byte_queue_t [$];
  typedef int         length_queue_t [$];

  byte_queue_t   sent_bytes   [2];                    // bytes taken by the bridge, not yet seen on the lanes
  length_queue_t sent_lengths [2];                    // lengths of the packets started, in order
  bit            camera_run = 0;
  bit            camera_idle = 1'b1;
  int            packet_class = 0;
  int            packet_length = 0;
  int            packet_offset = 0;                   // bytes of the packet already offered
  longint        camera_wait_cycles = 0;              // cycles with cam_valid at 1 and cam_ready at 0
  longint        camera_cycles = 0;

  function automatic void draw_packet();
    packet_class  = int'(random_next() % 64'd2);
    packet_length = random_range(0, 9) < 7 ? random_range(FRAME_BYTES + 1, 4 * FRAME_BYTES)
                                           : random_range(1, FRAME_BYTES);
    packet_offset = 0;
  endfunction

  function automatic void offer_word();
    int          count;
    logic [7:0]  keep;
    logic [63:0] junk;
    count = packet_length - packet_offset;
    junk  = random_next();
    cam_data <= random_next();
    cam_tc   <= (packet_offset == 0) ? 1'(packet_class) : junk[8];
    if (count > 8) begin
      cam_last <= 1'b0;
      cam_keep <= junk[7:0];
    end
    else begin
      cam_last <= 1'b1;
      if (count == 8 && junk[9]) begin
        keep = 8'h00;
      end
      else begin
        keep = (8'd1 << (count - 1)) | (junk[7:0] & ((8'd1 << (count - 1)) - 8'd1));
      end
      cam_keep <= keep;
    end
  endfunction

  always @(posedge core_clk) begin
    if (cam_valid === 1'b1) begin
      camera_cycles++;
      if (cam_ready !== 1'b1) camera_wait_cycles++;
    end
    if (cam_valid === 1'b1 && cam_ready === 1'b1) begin
      int count;
      count = packet_length - packet_offset;
      if (count > 8) count = 8;
      if (packet_offset == 0) sent_lengths[packet_class].push_back(packet_length);
      for (int index = 0; index < count; index++) begin
        sent_bytes[packet_class].push_back(cam_data[8*index +: 8]);
      end
      packet_offset += count;
      if (packet_offset == packet_length) begin
        if (camera_run) begin
          draw_packet();
          offer_word();
        end
        else begin
          cam_valid   <= 1'b0;
          camera_idle = 1'b1;
        end
      end
      else begin
        offer_word();
      end
    end
    else if (cam_valid !== 1'b1 && camera_run) begin
      draw_packet();
      offer_word();
      cam_valid   <= 1'b1;
      camera_idle = 1'b0;
    end
  end

  // PARTNER RECEIVE
  // Every word on the transmit lanes is decoded. Frames must come in
  // sequence with a good CRC and carry the camera's bytes, and nothing may
  // be replayed, since the partner never sends a NAK and acknowledges
  // every frame within the replay timeout.
  logic [1:0][4:0]  expected = '0;
  logic [1:0][10:0] taken_words = '0;                    // payload and descriptor words of the frames taken
  int               frames_received [2] = '{default: 0};
  int               packet_left [2] = '{default: 0};     // bytes of the open packet still to come, 0 between packets
  bit               frame_open = 0;
  logic [63:0]      frame_header = '0;
  logic [63:0]      frame_payload [$];
  bit               bridge_init_seen = 0;                // good INIT word from the bridge
  bit               bridge_restart_seen = 0;             // one with restart set
  bit               partner_up = 0;                      // a control word, or a frame after its INIT words, has come
  longint           rows_out = 0;
  longint           up_row = 0;
  longint           frame_rows = 0;                      // rows whose word 0 belongs to a frame
  longint           count_start_rows = 0;
  longint           count_start_frame_rows = 0;
  bit               counting = 0;
  longint           last_frame_row = 0;
  longint           last_answer_row = 0;
  int               answers_in_up = 0;
  bit               answer_expected = 0;                 // our INIT words in UP have been sent
  longint           answer_request_row = 0;
  int               answers_to_request = 0;
  int               controls_received = 0;
  int               frames_received_total = 0;
  bit               link_broken = 0;                     // a PHY reset since the last row taken
  bit               interrupted = 0;                     // the frame open at the PHY reset must continue
  bit               orphan = 0;                          // words of a frame whose header was lost may follow
  logic [63:0]      continuation [$];
  int               continuations_checked = 0;
  int               continuations_long = 0;              // with 8 rows or more after the reset
  event             full_header_left;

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

  // Byte count that the next frame of a class must carry, 0 if unknown
  function automatic int next_frame_bytes(input logic frame_class);
    int left;
    left = packet_left[frame_class];
    if (left == 0) begin
      if (sent_lengths[frame_class].size() == 0) return 0;
      left = sent_lengths[frame_class][0];
    end
    return left < FRAME_BYTES ? left : FRAME_BYTES;
  endfunction

  // The rows that were in the lane FIFOs at the PHY reset are lost, so the
  // words after it must be the end of the frame, and the trailer the one
  // of the whole frame. The frame is replayed once the link is up again,
  // so the camera's bytes stay queued.
  function automatic void check_continuation(input logic [63:0] trailer);
    logic        frame_class;
    logic [4:0]  sequence_number;
    int          count;
    int          words;
    int          first;
    logic [15:0] crc;
    frame_class     = frame_header[13];
    sequence_number = frame_header[12:8];
    count           = int'(trailer[16:8]);
    words           = (count + 7) / 8;
    first           = words - continuation.size();
    continuations_checked++;
    if (continuation.size() + 1 >= 16) continuations_long++;

    if (sequence_number != expected[frame_class]) begin
      fail($sformatf("frame of class %0d sequence %0d cut by a PHY reset out of order, expected sequence %0d",
                     frame_class, sequence_number, expected[frame_class]));
      return;
    end
    if (count != next_frame_bytes(frame_class) || first < frame_payload.size()) begin
      fail($sformatf("frame of class %0d sequence %0d continued after a PHY reset with %0d words and byte count %0d, %0d words before it",
                     frame_class, sequence_number, continuation.size(), count, frame_payload.size()));
      return;
    end

    crc = crc_bytes(16'hFFFF, frame_header, 1, 7);
    for (int index = 0; index < count; index++) begin
      crc = crc_byte(crc, sent_bytes[frame_class][index]);
    end
    crc = crc_bytes(crc, trailer, 1, 5);
    if (crc != trailer[63:48]) begin
      fail($sformatf("frame of class %0d sequence %0d continued after a PHY reset: trailer CRC %04x, the camera's bytes give %04x",
                     frame_class, sequence_number, trailer[63:48], crc));
    end
    for (int word = first; word < words; word++) begin
      for (int index = 8 * word; index < 8 * word + 8 && index < count; index++) begin
        if (continuation[word - first][8*(index % 8) +: 8] != sent_bytes[frame_class][index]) begin
          fail($sformatf("frame of class %0d sequence %0d continued after a PHY reset: payload word %0d of %0d differs from the camera's (%0d words after the reset)",
                         frame_class, sequence_number, word, words, continuation.size()));
          return;
        end
      end
    end
  endfunction

  function automatic void check_frame(input logic [63:0] trailer);
    logic        frame_class;
    logic [4:0]  sequence_number;
    logic        start;
    logic        finish;
    int          count;
    int          words;
    int          expected_count;
    logic [15:0] crc;
    int          mismatch;
    frame_class     = frame_header[13];
    sequence_number = frame_header[12:8];
    start           = frame_header[14];
    count           = int'(trailer[16:8]);
    finish          = trailer[17];
    words           = frame_payload.size();

    if (count < 1 || count > FRAME_BYTES || words != (count + 7) / 8) begin
      fail($sformatf("frame of class %0d sequence %0d: byte count %0d with %0d payload words",
                     frame_class, sequence_number, count, words));
      return;
    end

    crc = crc_bytes(16'hFFFF, frame_header, 1, 7);
    for (int index = 0; index < count; index++) begin
      crc = crc_byte(crc, frame_payload[index / 8][8*(index % 8) +: 8]);
    end
    crc = crc_bytes(crc, trailer, 1, 5);
    if (crc != trailer[63:48]) begin
      fail($sformatf("CRC error in frame of class %0d sequence %0d: trailer carries %04x, frame gives %04x",
                     frame_class, sequence_number, trailer[63:48], crc));
      return;
    end

    if (sequence_number != expected[frame_class]) begin
      fail($sformatf("frame of class %0d sequence %0d out of order or replayed, expected sequence %0d",
                     frame_class, sequence_number, expected[frame_class]));
      return;
    end

    if (packet_left[frame_class] == 0) begin
      if (sent_lengths[frame_class].size() == 0) begin
        fail($sformatf("frame of class %0d sequence %0d with no camera packet of its class",
                       frame_class, sequence_number));
        return;
      end
      packet_left[frame_class] = sent_lengths[frame_class].pop_front();
      if (!start) fail($sformatf("frame of class %0d sequence %0d opens a packet without start of packet",
                                 frame_class, sequence_number));
    end
    else if (start) begin
      fail($sformatf("frame of class %0d sequence %0d has start of packet inside a packet",
                     frame_class, sequence_number));
    end
    expected_count = packet_left[frame_class] < FRAME_BYTES ? packet_left[frame_class] : FRAME_BYTES;
    if (count != expected_count || finish != (count == packet_left[frame_class])) begin
      fail($sformatf("frame of class %0d sequence %0d carries %0d bytes with end of packet %0d, %0d bytes of the packet left",
                     frame_class, sequence_number, count, finish, packet_left[frame_class]));
    end

    mismatch = -1;
    for (int index = 0; index < count; index++) begin
      logic [7:0] byte_sent;
      if (sent_bytes[frame_class].size() == 0) begin
        fail($sformatf("frame of class %0d sequence %0d carries more bytes than the camera gave", frame_class,
                       sequence_number));
        break;
      end
      byte_sent = sent_bytes[frame_class].pop_front();
      if (mismatch < 0 && frame_payload[index / 8][8*(index % 8) +: 8] != byte_sent) mismatch = index;
    end
    if (mismatch >= 0) begin
      fail($sformatf("frame of class %0d sequence %0d: payload byte %0d differs from the camera's",
                     frame_class, sequence_number, mismatch));
    end
    packet_left[frame_class] = packet_left[frame_class] - count;

    expected[frame_class]    = expected[frame_class] + 5'd1;
    taken_words[frame_class] = taken_words[frame_class] + 11'(words + 1);
    frames_received[frame_class]++;
    frames_received_total++;
    last_frame_row = rows_out;
  endfunction

  function automatic void check_init(input logic [63:0] word);
    if (!partner_up) begin
      bridge_init_seen = 1'b1;
      if (word[42]) bridge_restart_seen = 1'b1;
      return;
    end

    // INIT words in UP are answers, seen set and both restart flags clear
    if (word[43] !== 1'b1 || word[42] !== 1'b0 || word[44] !== 1'b0) begin
      fail($sformatf("INIT word %016x in UP with restart %0d, partner seen %0d, restart seen %0d",
                     word, word[42], word[43], word[44]));
    end
    if (rows_out - up_row <= LINK_UP_ROWS_MAX && !answer_expected) begin
      last_answer_row = rows_out;
      answers_in_up++;
    end
    else if (answer_expected) begin
      answers_to_request++;
      last_answer_row = rows_out;
      if (answers_to_request > 1) begin
        fail($sformatf("INIT answer %0d to one group of INIT words, %0d rows after the first",
                       answers_to_request, rows_out - answer_request_row));
      end
      else if (rows_out - answer_request_row > ANSWER_ROWS_MAX) begin
        fail($sformatf("INIT answer %0d rows after the partner's INIT word, over %0d",
                       rows_out - answer_request_row, ANSWER_ROWS_MAX));
      end
    end
    else begin
      fail($sformatf("INIT word %016x in UP with no INIT word sent to the bridge", word));
    end
  endfunction

  function automatic void take_word(input logic [63:0] word, input word_kind_e kind, input int half,
                                    inout bit link_word_in_row);
    if (interrupted) begin
      if (kind == WORD_PAYLOAD) begin
        continuation.push_back(word);
        if (continuation.size() > FRAME_BYTES / 8) begin
          fail("frame continued after a PHY reset with more payload words than a frame holds");
          interrupted = 1'b0;
        end
        return;
      end
      interrupted = 1'b0;
      if (kind == WORD_TRAILER) begin
        check_continuation(word);
        return;
      end
      fail($sformatf("frame of class %0d sequence %0d not finished after a PHY reset: %016x after %0d payload words",
                     frame_header[13], frame_header[12:8], word, continuation.size()));
    end
    if (orphan) begin
      if (kind == WORD_PAYLOAD) return;
      orphan = 1'b0;
      if (kind == WORD_TRAILER) return;
    end

    case (kind)
      WORD_HEADER: begin
        if (frame_open) fail($sformatf("header %016x inside an open frame", word));
        if (half != 0) fail($sformatf("header %016x in word 1 of a row", word));
        // A frame may leave ahead of the first control word in UP, which
        // waits for the control-word spacing.
        if (!partner_up && !bridge_init_seen) fail($sformatf("header %016x before the link came up", word));
        if (!partner_up && bridge_init_seen) begin
          up_row     = rows_out;
          partner_up = 1'b1;
        end
        frame_open   = 1'b1;
        frame_header = word;
        frame_payload.delete();
        if (next_frame_bytes(word[13]) == FRAME_BYTES) -> full_header_left;
      end
      WORD_PAYLOAD: begin
        if (!frame_open) begin
          fail($sformatf("payload word %016x outside a frame", word));
        end
        else if (frame_payload.size() >= FRAME_BYTES / 8) begin
          fail($sformatf("frame of class %0d sequence %0d longer than %0d payload words", frame_header[13],
                         frame_header[12:8], FRAME_BYTES / 8));
          frame_open = 1'b0;
        end
        else begin
          frame_payload.push_back(word);
        end
      end
      WORD_TRAILER: begin
        if (!frame_open) begin
          fail($sformatf("trailer %016x outside a frame", word));
        end
        else begin
          check_frame(word);
        end
        frame_open = 1'b0;
      end
      WORD_FILLER: begin
        if (frame_open) fail("filler word inside a frame");
        if (word[63:8] != '0) fail($sformatf("filler word %016x with bytes 1 to 7 not zero", word));
        frame_open = 1'b0;
      end
      WORD_CONTROL, WORD_INIT: begin
        if (frame_open) fail($sformatf("%s word %016x inside a frame", kind == WORD_INIT ? "INIT" : "control", word));
        if (link_word_in_row) fail("two control or INIT words in one row");
        link_word_in_row = 1'b1;
        frame_open       = 1'b0;
        if (word[63:48] != crc_bytes(16'hFFFF, word, 1, 5)) begin
          fail($sformatf("CRC error in %s word %016x", kind == WORD_INIT ? "INIT" : "control", word));
        end
        else if (kind == WORD_INIT) begin
          check_init(word);
        end
        else begin
          if (!bridge_init_seen) fail($sformatf("control word %016x before any INIT word", word));
          if (word[13] || word[30]) fail($sformatf("control word %016x with a NAK, no frame was sent to the bridge", word));
          if (!partner_up) up_row = rows_out;
          partner_up = 1'b1;
          controls_received++;
        end
      end
      default: begin
        fail($sformatf("word %016x with flags that name no word type", word));
        frame_open = 1'b0;
      end
    endcase
  endfunction

  bit     reset_done = 0;
  longint valid_rows = 0;                 // PHY cycles since the PHY reset was released

  // From the fall of phy_rst_n until phy_tx_valid returns, rows are not
  // read, since the lane FIFOs are cleared in that time.
  function automatic void break_link();
    int left;
    link_broken         = 1'b1;
    interrupted         = 1'b0;
    orphan              = 1'b1;
    partner_up          = 1'b0;
    bridge_init_seen    = 1'b0;
    bridge_restart_seen = 1'b0;
    if (frame_open) begin
      left = (next_frame_bytes(frame_header[13]) + 7) / 8 - frame_payload.size();
      if (left > 20) begin
        interrupted = 1'b1;
        orphan      = 1'b0;
        continuation.delete();
      end
    end
    frame_open = 1'b0;
  endfunction

  always @(posedge phy_clk) begin
    if (phy_rst_n !== 1'b1) valid_rows = 0;
    else if (reset_done) valid_rows++;
    if (reset_done && isp_valid === 1'b1) fail("isp_valid is 1, no frame was sent to the bridge");
    if (phy_rst_n !== 1'b1 || phy_tx_valid !== 4'hF) begin
      if (valid_rows > 16) fail($sformatf("phy_tx_valid is %b outside a reset", phy_tx_valid));
      if (reset_done && !link_broken) break_link();
    end
    else begin
      bit marker;
      bit link_word_in_row;
      rows_out++;
      link_broken      = 1'b0;
      marker           = (phy_tx_data == {16{SYMBOL_MARKER}}) && (phy_tx_ctrl == 16'hFFFF);
      link_word_in_row = 1'b0;
      if (marker) begin
        if (frame_open) fail("marker row inside a frame");
        if (interrupted) fail("frame not finished after a PHY reset: marker row before its trailer");
        interrupted = 1'b0;
        orphan      = 1'b0;
      end
      else begin
        for (int half = 0; half < 2; half++) begin
          word_kind_e kind;
          kind = classify(phy_tx_data[64*half +: 64], phy_tx_ctrl[8*half +: 8]);
          if (counting && half == 0 && (kind == WORD_HEADER || kind == WORD_PAYLOAD || kind == WORD_TRAILER)) begin
            frame_rows++;
          end
          take_word(phy_tx_data[64*half +: 64], kind, half, link_word_in_row);
        end
      end
    end
  end

  // PARTNER TRANSMIT
  // Markers every 64 rows and INIT words every 4 rows before the link is
  // up, then markers every 1,024 rows and a control word whenever the
  // acknowledgement or a credit limit has moved, at most once in 32 rows.
  // The partner drains its receive buffer at once, so each credit limit is
  // the words taken plus the buffer of 512.
  bit               hold_acknowledgements = 0;
  int               init_requests = 0;         // INIT words with partner seen still to send in UP
  int               init_request_space = 0;
  int               rows_since_marker = 0;
  int               rows_since_init = 0;
  int               rows_since_control = 0;
  int               init_requests_sent = 0;
  logic [1:0][4:0]  sent_expected = '0;
  logic [1:0][10:0] sent_limit = '0;
  bit               control_sent = 0;

  function automatic logic [63:0] link_word(input logic [7:0] symbol, input logic [1:0][4:0] acknowledge,
                                            input logic [1:0][10:0] limit, input logic restart, input logic seen,
                                            input logic restart_seen);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = symbol;
    word[12:8]  = acknowledge[0];
    word[24:14] = limit[0];
    word[29:25] = acknowledge[1];
    word[41:31] = limit[1];
    word[42]    = restart;
    word[43]    = seen;
    word[44]    = restart_seen;
    word[63:48] = crc_bytes(16'hFFFF, word, 1, 5);
    return word;
  endfunction

  always @(posedge phy_clk) begin
    logic [127:0]     data;
    logic [15:0]      ctrl;
    logic [1:0][10:0] limit;
    bit               changed;
    rows_since_marker++;
    rows_since_init++;
    rows_since_control++;
    init_request_space++;
    limit[0] = taken_words[0] + 11'd512;
    limit[1] = taken_words[1] + 11'd512;
    changed  = !control_sent || expected != sent_expected || limit != sent_limit;
    data     = {64'(SYMBOL_FILLER), 64'(SYMBOL_FILLER)};
    ctrl     = 16'h0101;
    if (rows_since_marker >= (partner_up ? MARKER_SPACE_UP : MARKER_SPACE_INIT)) begin
      data              = {16{SYMBOL_MARKER}};
      ctrl              = 16'hFFFF;
      rows_since_marker = 0;
    end
    else if (init_requests > 0 && init_request_space >= 8) begin
      // The fields of an INIT word in UP are not used, so the held
      // acknowledgement goes out again.
      data[63:0]         = link_word(SYMBOL_INIT, sent_expected, sent_limit, 1'b0, 1'b1, 1'b0);
      init_requests      = init_requests - 1;
      init_request_space = 0;
      init_requests_sent++;
      if (init_requests_sent == 1) begin
        answer_request_row = rows_out;
        answer_expected    = 1'b1;
        $display("init_answer: first INIT word with partner seen set sent to the bridge at %0.3f ns", $realtime);
      end
    end
    else if (!partner_up && rows_since_init >= INIT_SPACE) begin
      data[63:0]      = link_word(SYMBOL_INIT, expected, limit, 1'b0, bridge_init_seen, bridge_restart_seen);
      rows_since_init = 0;
    end
    else if (partner_up && !hold_acknowledgements && rows_since_control >= CONTROL_SPACE &&
             (changed || rows_since_control >= KEEPALIVE_ROWS)) begin
      data[63:0]         = link_word(SYMBOL_CONTROL, expected, limit, 1'b0, 1'b0, 1'b0);
      sent_expected      = expected;
      sent_limit         = limit;
      control_sent       = 1'b1;
      rows_since_control = 0;
    end
    phy_rx_data  <= data;
    phy_rx_ctrl  <= ctrl;
    phy_rx_valid <= 4'hF;
  end

  // SEQUENCE STEPS
  task automatic wait_rows(input int rows);
    repeat (rows) @(posedge phy_clk);
  endtask

  task automatic wait_link_up();
    realtime start;
    start = $realtime;
    while (!partner_up) begin
      @(posedge phy_clk);
      if ($realtime - start > 20000.0) begin
        fail("link not UP 20 us after the resets");
        finish_run();
      end
    end
  endtask

  task automatic wait_frames(input int count);
    realtime start;
    start = $realtime;
    while (frames_received_total < count) begin
      @(posedge phy_clk);
      if ($realtime - start > 200.0 * (count + 10)) begin
        fail($sformatf("%0d of %0d frames received", frames_received_total, count));
        finish_run();
      end
    end
  endtask

  // The camera ends its packet, every byte that it gave must arrive, and
  // nothing may follow on the lanes but markers, fillers and control words.
  task automatic drain();
    realtime start;
    camera_run = 1'b0;
    start      = $realtime;
    while (!camera_idle || sent_bytes[0].size() != 0 || sent_bytes[1].size() != 0 || frame_open) begin
      @(posedge phy_clk);
      if ($realtime - start > 10000.0) begin
        fail($sformatf("camera bytes not delivered 10 us after the camera stopped: %0d of class 0, %0d of class 1",
                       sent_bytes[0].size(), sent_bytes[1].size()));
        finish_run();
      end
    end
    wait_rows(DRAIN_ROWS);
    if (rows_out - last_frame_row < DRAIN_ROWS) fail("a frame left after the camera's last packet had arrived");
    for (int frame_class = 0; frame_class < 2; frame_class++) begin
      if (packet_left[frame_class] != 0 || sent_lengths[frame_class].size() != 0) begin
        fail($sformatf("class %0d: packet not finished, %0d bytes left, %0d packets not started", frame_class,
                       packet_left[frame_class], sent_lengths[frame_class].size()));
      end
    end
  endtask

  // CASE: STREAM
  // Both classes at full rate for several hundred frames. The lanes must
  // carry frame rows nearly all the time, or the lane FIFOs were not kept
  // full and the case proves nothing.
  localparam int STREAM_FRAMES    = 480;
  localparam int FRAME_SHARE_MIN  = 95;      // percent of rows on the lanes

  task automatic run_stream();
    longint rows;
    longint share;
    camera_run = 1'b1;
    wait_link_up();
    wait_frames(8);
    counting               = 1'b1;
    count_start_rows       = rows_out;
    count_start_frame_rows = frame_rows;
    wait_frames(STREAM_FRAMES);
    counting = 1'b0;
    rows     = rows_out - count_start_rows;
    share    = 100 * (frame_rows - count_start_frame_rows) / rows;
    $display("stream: %0d frame rows in %0d rows (%0d%%), camera waited %0d of %0d cycles",
             frame_rows - count_start_frame_rows, rows, share, camera_wait_cycles, camera_cycles);
    if (share < FRAME_SHARE_MIN) begin
      fail($sformatf("frames took %0d%% of the rows on the lanes, under %0d%%: the lanes were not the bottleneck",
                     share, FRAME_SHARE_MIN));
    end
    drain();
  endtask

  // CASE: INIT ANSWER
  // With frames outstanding and acknowledgements held, the partner sends
  // three INIT words with partner seen set. The bridge answers the first
  // alone, stays UP, and replays nothing. The hold ends well inside the
  // replay timeout's reset value (4,096 core cycles).
  localparam int ANSWER_FRAMES_BEFORE = 40;
  localparam int ANSWER_FRAMES_AFTER  = 120;
  localparam int HOLD_ROWS_BEFORE     = 48;
  localparam int HOLD_ROWS            = 280;

  task automatic run_init_answer();
    int frames_at_init;
    camera_run = 1'b1;
    wait_link_up();
    wait_frames(ANSWER_FRAMES_BEFORE);
    while (rows_out - last_answer_row < ANSWER_GAP_ROWS || rows_out - up_row < ANSWER_GAP_ROWS) @(posedge phy_clk);

    hold_acknowledgements = 1'b1;
    wait_rows(HOLD_ROWS_BEFORE);
    if (expected == sent_expected) fail("no frame outstanding when the INIT words were sent");
    frames_at_init     = frames_received_total;
    init_request_space = 0;
    init_requests      = 3;
    wait_rows(HOLD_ROWS - HOLD_ROWS_BEFORE);
    if (answers_to_request != 1) fail($sformatf("%0d INIT answers to the partner's INIT words in UP", answers_to_request));
    if (frames_received_total - frames_at_init < 4) begin
      fail($sformatf("only %0d frames during the held acknowledgements", frames_received_total - frames_at_init));
    end
    hold_acknowledgements = 1'b0;

    wait_frames(frames_received_total + ANSWER_FRAMES_AFTER);
    $display("init_answer: %0d frames, %0d INIT answers in the link-up exchange, %0d to the partner's %0d INIT words",
             frames_received_total, answers_in_up, answers_to_request, init_requests_sent);
    drain();
  endtask

  // CASE: PHY RESET
  // phy_rst_n falls in the row after the header of a full frame has left,
  // while the lane FIFOs hold the next eight rows of that frame, and rises
  // at a phase swept over the PHY period. The core side of the FIFOs leaves
  // its reset about 12 ns before the PHY side, so the rest of the frame
  // (eight rows) fills them before the first row is read. The frame must
  // continue whole, the link must come up again, and the replay must
  // follow in sequence.
  localparam int RESET_TRIALS = 34;

  task automatic run_phy_reset();
    camera_run = 1'b1;
    wait_link_up();
    wait_frames(8);
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      @(full_header_left);
      @(posedge phy_clk);
      #(0.2);
      phy_rst_n = 1'b0;
      #(14.0 + 0.5 * (trial % 7));
      @(posedge phy_clk);
      #(0.1 + 0.2 * (trial % 17));
      phy_rst_n = 1'b1;
      wait_link_up();
      wait_frames(frames_received_total + 4);
    end
    $display("phy_reset: %0d PHY resets, %0d frames continued after them, %0d of them by 8 rows or more",
             RESET_TRIALS, continuations_checked, continuations_long);
    if (continuations_checked != RESET_TRIALS || continuations_long < RESET_TRIALS / 2) begin
      fail($sformatf("%0d of %0d PHY resets cut a frame that continued by 8 rows or more, so the lane FIFOs were seldom full in them",
                     continuations_long, RESET_TRIALS));
    end
    drain();
  endtask

  // WATCHDOG
  initial begin
    #(150_000.0);
    fail($sformatf("watchdog: case %s did not finish in 150 us", test_case));
    finish_run();
  end

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("case=%s", test_case)) test_case = "stream";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed);
    #(50.0);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    reset_done = 1'b1;

    case (test_case)
      "stream":      run_stream();
      "init_answer": run_init_answer();
      "phy_reset":   run_phy_reset();
      default:       fail($sformatf("no case %s", test_case));
    endcase
    $display("case %s: %0d frames of class 0, %0d of class 1, %0d control words from the bridge", test_case,
             frames_received[0], frames_received[1], controls_received);
    finish_run();
  end

endmodule
