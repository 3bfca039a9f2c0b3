// Directed test: a NAK that a PHY reset clears from the transmit lanes is neither counted nor lost.
`timescale 1ns/1ps

module llb_nak_departure_tb;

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

  localparam int      LEAD_ROWS       = 12;      // rows from scheduling a frame to its first row
  localparam int      NAK_WAIT_ROWS   = 64;      // rows after the damaged row in which its NAK must appear
  localparam int      ACK_WAIT_ROWS   = 400;
  localparam int      STATUS_WAIT     = 80;      // ring cycles, above the status copy age of 64
  localparam int      WINDOW_CYCLES   = 3;
  localparam int      LANE_ROUNDS_MIN = 10;
  localparam int      PASSES          = 3;       // sweeps of the fall, each shifted by a part of a step

  // A fall from 25 to 5 ns before T finds the NAK on its way out.
  localparam realtime LANE_EARLY      = 25.0;
  localparam realtime LANE_LATE       = 5.0;
  localparam realtime NAK_DELAY_GUESS = 35.0;

  typedef enum int {
    DAMAGE_NONE,
    DAMAGE_CRC,
    DAMAGE_SYMBOL,
    DAMAGE_FILLER,
    DAMAGE_TRAILER_FLAG
  } damage_e;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  ctrl;
  } row_t;

  typedef struct {
    int      frame_class;
    realtime launched;
  } nak_t;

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
  logic         cam_ready;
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
    .cam_valid      (1'b0),
    .cam_ready      (cam_ready),
    .cam_data       (64'd0),
    .cam_keep       (8'd0),
    .cam_last       (1'b0),
    .cam_tc         (1'b0),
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
  int      errors = 0;
  int      round_number = -1;
  int      round_class;
  bit      round_reset;
  realtime round_offset;
  realtime round_fall;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void round_fail(input string message);
    if (round_reset) begin
      fail($sformatf("round %0d class %0d, fall at %0.3f ns, %0.1f ns from T: %s", round_number, round_class,
                     round_fall, round_offset, message));
    end
    else begin
      fail($sformatf("round %0d class %0d without reset: %s", round_number, round_class, message));
    end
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
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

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

  // PARTNER RECEIVE
  // Rows are sampled at the edge after the one that launched them, so
  // launch times are those of the previous edge.
  bit          bridge_init_seen;           // a good INIT word in this visit
  bit          bridge_restart_seen;        // one with restart set
  bit          bridge_up;                  // a control word after it
  logic [4:0]  acknowledged [2] = '{default: 5'd0};
  logic [10:0] credit_limit [2] = '{default: 11'd0};
  nak_t        naks [$];
  realtime     last_edge = 0.0;
  bit          watch_clear;                // a PHY reset fell, lanes not yet seen cleared
  realtime     clear_time;                 // launch of the first row with phy_tx_valid low

  always @(posedge phy_clk) begin
    bit marker;
    if (phy_tx_valid !== 4'hF) begin
      if (watch_clear) begin
        watch_clear = 1'b0;
        clear_time  = last_edge;
      end
    end
    else begin
      marker = (phy_tx_data == {16{SYMBOL_MARKER}}) && (phy_tx_ctrl == 16'hFFFF);
      for (int half = 0; half < 2 && !marker; half++) begin
        logic [63:0] word;
        word = phy_tx_data[64*half +: 64];
        if (phy_tx_ctrl[8*half +: 8] == 8'h01 && word[63:48] == crc_bytes(16'hFFFF, word, 1, 5)) begin
          if (word[7:0] == SYMBOL_INIT) begin
            bridge_init_seen = 1'b1;
            if (word[42]) bridge_restart_seen = 1'b1;
          end
          else if (word[7:0] == SYMBOL_CONTROL) begin
            // Only a control word after an INIT word of this visit shows
            // the bridge UP again.
            if (bridge_init_seen) bridge_up = 1'b1;
            acknowledged[0] = word[12:8];
            acknowledged[1] = word[29:25];
            credit_limit[0] = word[24:14];
            credit_limit[1] = word[41:31];
            if (word[13]) naks.push_back('{frame_class: 0, launched: last_edge});
            if (word[30]) naks.push_back('{frame_class: 1, launched: last_edge});
          end
        end
      end
    end
    last_edge = $realtime;
  end

  // PARTNER TRANSMIT
  // Markers every 64 rows, INIT words every 4 rows until the bridge is UP,
  // then control words every 32 rows. A frame's rows go back to back from
  // the row it was scheduled for. The bridge sends no frames, so every
  // control and INIT word acknowledges sequence 0 and gives 512 credits.
  row_t    frame_rows [$];
  longint  frame_start_row;
  longint  partner_row = 0;                // rows driven, the last at partner_edge
  realtime partner_edge = 0.0;
  int      rows_since_marker = 0;
  int      rows_since_init = 0;
  int      rows_since_control = 0;

  function automatic logic [63:0] link_word(input logic [7:0] symbol, input logic seen, input logic restart_seen);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = symbol;
    word[24:14] = 11'd512;
    word[41:31] = 11'd512;
    word[43]    = seen;
    word[44]    = restart_seen;
    word[63:48] = crc_bytes(16'hFFFF, word, 1, 5);
    return word;
  endfunction

  always @(posedge phy_clk) begin
    logic [127:0] data;
    logic [15:0]  ctrl;
    partner_row++;
    partner_edge = $realtime;
    rows_since_marker++;
    rows_since_init++;
    rows_since_control++;
    data = {64'(SYMBOL_FILLER), 64'(SYMBOL_FILLER)};
    ctrl = 16'h0101;
    if (frame_rows.size() != 0 && partner_row >= frame_start_row) begin
      {data, ctrl} = frame_rows.pop_front();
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
  // A one-frame packet of 1 to 40 bytes. The damage lies in one word, and
  // the row that holds it is the row that the NAK is timed from: the
  // trailer for a CRC error or a flag on the trailer, the last payload word
  // for a symbol error, and a filler just ahead of the trailer. Only a
  // frame's first transmission takes credits.
  logic [4:0]  sequence_next [2] = '{default: 5'd0};
  logic [10:0] credits_used [2] = '{default: 11'd0};

  task automatic send_frame(input logic frame_class, input int bytes, input damage_e damage, input bit first,
                            output realtime damaged_time);
    logic [63:0] words [$];
    logic [7:0]  flags [$];
    logic [63:0] header;
    logic [63:0] trailer;
    logic [7:0]  trailer_flags;
    logic [15:0] crc;
    int          payload_words;
    int          damaged_word;

    header        = '0;
    header[7:0]   = SYMBOL_HEADER;
    header[12:8]  = sequence_next[frame_class];
    header[13]    = frame_class;
    header[14]    = 1'b1;
    crc           = crc_bytes(16'hFFFF, header, 1, 7);
    payload_words = (bytes + 7) / 8;
    words.push_back(header);
    flags.push_back(8'h01);

    for (int index = 0; index < payload_words; index++) begin
      logic [63:0] word;
      int          count;
      count = bytes - 8 * index > 8 ? 8 : bytes - 8 * index;
      word  = random_next();
      if (count < 8) word = word & ((64'd1 << (8 * count)) - 64'd1);
      crc = crc_bytes(crc, word, 0, count - 1);
      words.push_back(word);
      flags.push_back(8'h00);
    end

    trailer        = '0;
    trailer[7:0]   = SYMBOL_TRAILER;
    trailer[16:8]  = 9'(bytes);
    trailer[17]    = 1'b1;
    trailer[63:48] = crc_bytes(crc, trailer, 1, 5);
    trailer_flags  = 8'h01;

    damaged_word = words.size();
    case (damage)
      DAMAGE_CRC: begin
        trailer[48 + random_range(0, 15)] ^= 1'b1;
      end
      DAMAGE_SYMBOL: begin
        damaged_word        = words.size() - 1;
        flags[damaged_word] = 8'h01 << random_range(1, 7);
      end
      DAMAGE_FILLER: begin
        words.push_back(64'(SYMBOL_FILLER));
        flags.push_back(8'h01);
      end
      DAMAGE_TRAILER_FLAG: begin
        trailer_flags = 8'h01 | (8'h01 << random_range(1, 7));
      end
      default: ;
    endcase
    words.push_back(trailer);
    flags.push_back(trailer_flags);

    if (first) begin
      realtime start;
      logic [10:0] available;
      start     = $realtime;
      available = credit_limit[frame_class] - credits_used[frame_class];
      while (available < 11'(payload_words + 1) || available > 11'd512) begin
        @(posedge phy_clk);
        available = credit_limit[frame_class] - credits_used[frame_class];
        if ($realtime - start > ACK_WAIT_ROWS * PHY_PERIOD) begin
          round_fail($sformatf("no credit for %0d words %0d rows on", payload_words + 1, ACK_WAIT_ROWS));
          break;
        end
      end
      credits_used[frame_class] += 11'(payload_words + 1);
    end

    @(posedge phy_clk);
    #(DRIVE_DELAY);
    for (int index = 0; index < words.size(); index += 2) begin
      row_t row;
      row.data[63:0] = words[index];
      row.ctrl[7:0]  = flags[index];
      if (index + 1 < words.size()) begin
        row.data[127:64] = words[index + 1];
        row.ctrl[15:8]   = flags[index + 1];
      end
      else begin
        row.data[127:64] = 64'(SYMBOL_FILLER);
        row.ctrl[15:8]   = 8'h01;
      end
      frame_rows.push_back(row);
    end
    frame_start_row = partner_row + LEAD_ROWS;
    damaged_time    = partner_edge + PHY_PERIOD * (LEAD_ROWS + damaged_word / 2);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // A new visit to INIT on the partner's side
  task automatic new_visit();
    bridge_init_seen    = 1'b0;
    bridge_restart_seen = 1'b0;
    bridge_up           = 1'b0;
  endtask

  task automatic wait_link_up();
    realtime start;
    start = $realtime;
    while (!bridge_up) begin
      @(posedge phy_clk);
      if ($realtime - start > 20000.0) begin
        round_fail("link not UP 20 us on");
        $display("FAIL llb_nak_departure_tb: link not UP");
        $fatal(1, "link not UP");
      end
    end
  endtask

  // PHY RESET
  realtime fall_time;

  task automatic reset_pulse(input realtime fall, input realtime low_time);
    if (fall < $realtime) round_fail($sformatf("fall scheduled %0.3f ns in the past", $realtime - fall));
    wait_until(fall);
    phy_rst_n   = 1'b0;
    fall_time   = $realtime;
    watch_clear = 1'b1;
    new_visit();
    #(low_time);
    phy_rst_n = 1'b1;
  endtask

  // ROUND
  // The partner sends a damaged frame, and in most rounds phy_rst_n falls
  // at an offset from the time T at which its NAK leaves without a reset.
  // Once UP again the partner replays the frame damaged, then intact.
  realtime     nak_delay [2] = '{default: NAK_DELAY_GUESS};
  realtime     round_delay;                // damaged row to NAK, 0 without a NAK
  realtime     delay_min = 1.0e9;
  realtime     delay_max = 0.0;
  logic [15:0] naks_sent_base;
  int          reset_rounds;
  int          lane_rounds;
  int          appeared_rounds;
  int          counted_rounds;
  int          again_rounds;
  int          window_rounds;
  int          early_rounds;               // the NAK appeared after the fall
  int          naks_seen;
  bit          uncounted_seen;
  realtime     uncounted_gap_max;

  task automatic run_round(input int round, input bit with_reset, input logic frame_class, input int bytes,
                           input damage_e damage, input damage_e replay_damage, input realtime offset,
                           input realtime low_time);
    realtime     damaged_time;
    realtime     first_time;
    realtime     gap;
    realtime     replay_time;
    realtime     intact_time;
    realtime     wait_start;
    logic [15:0] naks_sent_up;
    logic [15:0] naks_sent_end;
    int          log_start;
    int          first_naks;
    int          other_naks;
    int          replay_naks;
    int          first_counted;
    bit          appeared;
    bit          in_window;
    string       gap_text;

    round_number = round;
    round_class  = frame_class;
    round_reset  = with_reset;
    round_offset = offset;
    round_fall   = 0.0;

    // DAMAGED FRAME
    log_start = naks.size();
    send_frame(frame_class, bytes, damage, 1'b1, damaged_time);
    if (with_reset) begin
      round_fall = damaged_time + nak_delay[frame_class] + offset;
      fork
        reset_pulse(round_fall, low_time);
      join_none
      wait_until(round_fall + low_time + 1.0);
      wait_rows_until_clear();
      wait_link_up();
    end
    else begin
      wait_until(damaged_time + NAK_WAIT_ROWS * PHY_PERIOD);
    end

    // FIRST NAK
    first_naks = 0;
    other_naks = 0;
    for (int index = log_start; index < naks.size(); index++) begin
      if (naks[index].frame_class != frame_class) begin
        other_naks++;
      end
      else if (with_reset && naks[index].launched >= clear_time) begin
        round_fail($sformatf("NAK at %0.3f ns, after the PHY reset cleared the lanes and before the damaged replay",
                             naks[index].launched));
      end
      else begin
        if (first_naks == 0) first_time = naks[index].launched;
        first_naks++;
      end
    end
    if (other_naks != 0) round_fail($sformatf("%0d NAKs of the other class", other_naks));
    if (first_naks > 1) round_fail($sformatf("%0d NAKs for one damaged frame", first_naks));
    appeared    = first_naks != 0;
    gap         = appeared && with_reset ? fall_time - first_time : 0.0;
    round_delay = appeared ? first_time - damaged_time : 0.0;
    if (appeared && with_reset && gap > 0.0) begin
      if (first_time - damaged_time < delay_min) delay_min = first_time - damaged_time;
      if (first_time - damaged_time > delay_max) delay_max = first_time - damaged_time;
    end

    // The status copy is at most 64 ring cycles old.
    wait_ring(STATUS_WAIT);
    ring_read(REG_NAKS_SENT, naks_sent_up);
    first_counted = int'(16'(naks_sent_up - naks_sent_base));

    // DAMAGED REPLAY
    log_start = naks.size();
    send_frame(frame_class, bytes, replay_damage, 1'b0, replay_time);
    wait_until(replay_time + NAK_WAIT_ROWS * PHY_PERIOD);
    replay_naks = naks.size() - log_start;
    for (int index = log_start; index < naks.size(); index++) begin
      if (naks[index].frame_class != frame_class) round_fail("NAK of the other class for the damaged replay");
    end
    if (acknowledged[frame_class] != sequence_next[frame_class]) begin
      round_fail($sformatf("damaged frame acknowledged, next expected %0d, sequence %0d", acknowledged[frame_class],
                           sequence_next[frame_class]));
    end

    // INTACT FRAME
    // It is stored, so the acknowledgement moves on and no NAK follows.
    log_start = naks.size();
    send_frame(frame_class, bytes, DAMAGE_NONE, 1'b0, intact_time);
    wait_start = $realtime;
    while (acknowledged[frame_class] != 5'(sequence_next[frame_class] + 5'd1)) begin
      @(posedge phy_clk);
      if ($realtime - wait_start > ACK_WAIT_ROWS * PHY_PERIOD) begin
        round_fail($sformatf("intact frame sequence %0d not acknowledged %0d rows on", sequence_next[frame_class],
                             ACK_WAIT_ROWS));
        break;
      end
    end
    sequence_next[frame_class]++;
    wait_ring(STATUS_WAIT);
    ring_read(REG_NAKS_SENT, naks_sent_end);
    if (naks.size() != log_start) round_fail($sformatf("%0d NAKs after the intact frame", naks.size() - log_start));
    if (16'(naks_sent_end - naks_sent_up) != 16'(replay_naks)) begin
      round_fail($sformatf("NAKS_SENT rose by %0d over the replays, %0d NAKs seen on the lanes",
                           16'(naks_sent_end - naks_sent_up), replay_naks));
    end
    naks_sent_base = naks_sent_end;

    // CHECKS
    // A fall within three core cycles after the NAK appeared may leave it
    // taken as unsent. A fall ahead of its appearance is taken as inside
    // that window too, since the core side of the lane FIFOs is then in
    // reset before the read can be seen.
    in_window = with_reset && appeared && gap <= WINDOW_CYCLES * core_period;
    if (!appeared) gap_text = "no NAK on the lanes";
    else if (!with_reset) gap_text = $sformatf("NAK at %0.3f ns", first_time);
    else if (gap >= 0.0) gap_text = $sformatf("NAK at %0.3f ns, %0.3f ns before the fall", first_time, gap);
    else gap_text = $sformatf("NAK at %0.3f ns, %0.3f ns after the fall", first_time, -gap);
    if (first_counted > 1) begin
      round_fail($sformatf("NAKS_SENT rose by %0d for one damaged frame (%s)", first_counted, gap_text));
    end
    if (!appeared && first_counted != 0) begin
      round_fail($sformatf("NAKS_SENT counted a NAK that never appeared on the lanes (%s)", gap_text));
    end
    if (appeared && !in_window && first_counted == 0) begin
      round_fail($sformatf("NAK appeared outside the %0d-cycle window and was not counted (%s)", WINDOW_CYCLES,
                           gap_text));
    end
    if (first_counted != 0 && replay_naks != 0) begin
      round_fail($sformatf("%0d NAKs for the damaged replay, the first NAK was counted (%s)", replay_naks, gap_text));
    end
    if (!appeared && replay_naks == 0) begin
      round_fail("no NAK for the damaged replay, the first NAK never appeared on the lanes");
    end
    else if (first_counted == 0 && replay_naks == 0) begin
      round_fail($sformatf("no NAK for the damaged replay, the first NAK was not counted (%s)", gap_text));
    end
    if (replay_naks > 1) round_fail($sformatf("%0d NAKs for the damaged replay", replay_naks));

    // TALLY
    naks_seen += first_naks + replay_naks;
    if (with_reset) begin
      reset_rounds++;
      if (offset <= -LANE_LATE && offset >= -LANE_EARLY) lane_rounds++;
      if (appeared) appeared_rounds++;
      if (appeared && first_counted != 0) counted_rounds++;
      if (replay_naks != 0) again_rounds++;
      if (in_window) window_rounds++;
      if (appeared && gap <= 0.0) early_rounds++;
      if (appeared && first_counted == 0 && (!uncounted_seen || gap > uncounted_gap_max)) begin
        uncounted_seen    = 1'b1;
        uncounted_gap_max = gap;
      end
    end
    $display("round %0d class %0d, %0d bytes, %s then %s, %s: %s, counted %0d, NAKs for the replay %0d", round,
             frame_class, bytes, damage.name(), replay_damage.name(),
             with_reset ? $sformatf("fall %0.1f ns from T, low %0.0f ns", offset, low_time) : "no reset", gap_text,
             first_counted, replay_naks);
  endtask

  task automatic wait_rows_until_clear();
    realtime start;
    start = $realtime;
    while (watch_clear) begin
      @(posedge phy_clk);
      if ($realtime - start > 100.0) begin
        round_fail("phy_tx_valid stayed 1111 through the PHY reset");
        watch_clear = 1'b0;
        clear_time  = $realtime;
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    $display("FAIL llb_nak_departure_tb: watchdog in round %0d", round_number);
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    realtime     offsets [$];
    int          seed;
    int          round;
    logic [15:0] naks_sent_start;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed);

    // Offsets of the fall from T: 1 ns steps around T, 0.5 ns steps where
    // the NAK is on its way out, then 4 ns steps back to before the frame.
    for (int pass = 0; pass < PASSES; pass++) begin
      realtime shift;
      shift = 1.0 * pass / PASSES;
      for (int step = 0; step <= 12; step++) offsets.push_back(8.0 - 1.0 * (step + shift));
      for (int step = 0; step <= 40; step++) offsets.push_back(-LANE_LATE - 0.5 * (step + shift));
      for (int step = 0; step <= 7; step++) offsets.push_back(-28.0 - 4.0 * (step + shift));
    end

    new_visit();
    #(50.0);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    wait_link_up();
    wait_ring(STATUS_WAIT);
    ring_read(REG_NAKS_SENT, naks_sent_start);
    naks_sent_base = naks_sent_start;

    // T of each class, from a round without reset
    round = 0;
    for (int frame_class = 0; frame_class < 2; frame_class++) begin
      run_round(round, 1'b0, 1'(frame_class), random_range(1, 40), DAMAGE_CRC, DAMAGE_FILLER, 0.0, 0.0);
      if (round_delay > 0.0) nak_delay[frame_class] = round_delay;
      else round_fail($sformatf("no NAK to time, T taken as %0.1f ns", NAK_DELAY_GUESS));
      round++;
    end
    $display("T: class 0 %0.3f ns, class 1 %0.3f ns after the damaged row is on phy_rx_data", nak_delay[0],
             nak_delay[1]);

    foreach (offsets[step]) begin
      damage_e damage;
      damage_e replay_damage;
      logic    frame_class;
      damage        = damage_e'(1 + (step / 2) % 4);
      replay_damage = damage_e'(1 + (step / 2 + 1) % 4);
      // Each pass has an even number of rounds, so the class of an offset
      // changes from one pass to the next.
      frame_class = 1'((step + step / (offsets.size() / PASSES)) % 2);
      run_round(round, 1'b1, frame_class, random_range(1, 40), damage, replay_damage, offsets[step],
                14.0 + 1.0 * ((step * 7) % 21));
      round++;
    end

    $display("summary: %0d rounds, %0d with a PHY reset, %0d with the fall in the lane path, %0d NAKs seen, NAKS_SENT delta %0d",
             round, reset_rounds, lane_rounds, naks_seen, 16'(naks_sent_base - naks_sent_start));
    $display("first NAKs: appeared in %0d rounds (%0d after the fall), counted in %0d, sent again in %0d, %0d in the %0d-cycle window",
             appeared_rounds, early_rounds, counted_rounds, again_rounds, window_rounds, WINDOW_CYCLES);
    if (uncounted_seen) begin
      $display("widest gap from an uncounted NAK to the fall: %0.3f ns (%0.2f core cycles)", uncounted_gap_max,
               uncounted_gap_max / core_period);
    end
    $display("NAK delay after the damaged row in rounds where it left ahead of the fall: %0.3f to %0.3f ns", delay_min,
             delay_max);
    if (lane_rounds < LANE_ROUNDS_MIN) begin
      fail($sformatf("only %0d rounds with the fall in the lane path, at least %0d needed", lane_rounds,
                     LANE_ROUNDS_MIN));
    end

    if (errors == 0) begin
      $display("PASS llb_nak_departure_tb");
      $finish;
    end
    $display("FAIL llb_nak_departure_tb: %0d errors", errors);
    $fatal(1, "%0d errors", errors);
  end

endmodule
