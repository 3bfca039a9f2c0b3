`timescale 1ns/1ps
module tb_llb_link_core;

  localparam logic [1:0] DOWN  = 2'd0;
  localparam logic [1:0] TRAIN = 2'd1;
  localparam logic [1:0] INIT  = 2'd2;
  localparam logic [1:0] UP    = 2'd3;

  localparam logic [7:0] SYMBOL_FILLER  = 8'h1C;
  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  localparam logic [63:0] FILLER      = {56'd0, SYMBOL_FILLER};
  localparam logic [31:0] MARKER_LANE = 32'hBCBC_BCBC;

  // CLOCK AND RESET
  // The lane reset is the core reset or a PHY reset, as the bridge brings
  // both to the core side of the lane FIFOs and to the deskew.
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic phy_reset = 1'b0;
  logic lane_reset;
  int   cycle = 0;

  assign lane_reset = reset | phy_reset;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES UNDER TEST
  logic [3:0]       lane_valid = '0;
  logic [3:0][35:0] lane_word = '0;
  logic [3:0][4:0]  lane_count = '0;
  logic [3:0]       lane_pop;
  logic             rx_row_valid;
  logic [127:0]     rx_row_data;
  logic [15:0]      rx_row_ctrl;
  logic             rx_locked;
  logic             rx_lock_lost;

  llb_deskew #(.DEPTH(24)) u_deskew (
    .clk        (clk),
    .reset      (lane_reset),
    .lane_valid (lane_valid),
    .lane_word  (lane_word),
    .lane_count (lane_count),
    .lane_pop   (lane_pop),
    .row_valid  (rx_row_valid),
    .row_data   (rx_row_data),
    .row_ctrl   (rx_row_ctrl),
    .locked     (rx_locked),
    .lock_lost  (rx_lock_lost)
  );

  // Ports between the receive and transmit paths are wired as the top wires
  // them. The NAK re-arm flag, the lane reset and the core side's view of
  // lane FIFO 0 are connected by name (.*), so the frozen RTL, which has none
  // of them, still builds as the bad input.
  logic             link_up;
  logic             partner_restart;
  logic [1:0]       rx_nak_rearm;
  logic [1:0]       nak_rearm;

  assign nak_rearm = rx_nak_rearm;

  logic             ctl_valid;
  logic             ctl_is_init;
  logic [63:0]      ctl_word;
  logic [1:0][4:0]  rx_expected_seq;
  logic [1:0]       rx_nak_request;
  logic [1:0]       rx_duplicate;
  logic [1:0][10:0] rx_credit_limit;
  logic [1:0]       stat_crc_error;
  logic [1:0]       stat_dropped;
  logic             isp_valid;
  logic             isp_ready = 1'b1;
  logic [63:0]      isp_data;
  logic [7:0]       isp_keep;
  logic             isp_last;
  logic             isp_tc;
  logic             isp_error;

  llb_rx_path u_rx_path (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .row_valid       (rx_row_valid),
    .row_data        (rx_row_data),
    .row_ctrl        (rx_row_ctrl),
    .link_up         (link_up),
    .partner_restart (partner_restart),
    .ctl_valid       (ctl_valid),
    .ctl_is_init     (ctl_is_init),
    .ctl_word        (ctl_word),
    .expected_seq    (rx_expected_seq),
    .nak_request     (rx_nak_request),
    .duplicate       (rx_duplicate),
    .credit_limit    (rx_credit_limit),
    .stat_crc_error  (stat_crc_error),
    .stat_dropped    (stat_dropped),
    .isp_valid       (isp_valid),
    .isp_ready       (isp_ready),
    .isp_data        (isp_data),
    .isp_keep        (isp_keep),
    .isp_last        (isp_last),
    .isp_tc          (isp_tc),
    .isp_error       (isp_error),
    .*
  );

  logic             cam_valid = 1'b0;
  logic             cam_ready;
  logic [63:0]      cam_data = '0;
  logic [7:0]       cam_keep = '0;
  logic             cam_last = 1'b0;
  logic             cam_tc = 1'b0;
  logic [1:0]       link_state;
  logic             stat_nak_sent;
  logic [1:0]       stat_replay;
  logic             stat_restart;
  logic             tx_row_valid;
  logic             tx_row_ready;
  logic [127:0]     tx_row_data;
  logic [15:0]      tx_row_ctrl;
  logic [1:0]       tx_row_fill;
  logic [2:0]       lane_address;
  logic [3:0]       lane_read_gray;

  // Our own replay timer is off, so every replay of ours comes from a NAK or
  // from reaching UP.
  llb_tx_path u_tx_path (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .cam_valid          (cam_valid),
    .cam_ready          (cam_ready),
    .cam_data           (cam_data),
    .cam_keep           (cam_keep),
    .cam_last           (cam_last),
    .cam_tc             (cam_tc),
    .rx_locked          (rx_locked),
    .rx_lock_lost       (rx_lock_lost),
    .ctl_valid          (ctl_valid),
    .ctl_is_init        (ctl_is_init),
    .ctl_word           (ctl_word),
    .rx_expected_seq    (rx_expected_seq),
    .rx_nak_request     (rx_nak_request),
    .rx_duplicate       (rx_duplicate),
    .rx_credit_limit    (rx_credit_limit),
    .cfg_link_enable    (1'b1),
    .cfg_replay_timeout (16'd0),
    .link_state         (link_state),
    .link_up            (link_up),
    .partner_restart    (partner_restart),
    .stat_nak_sent      (stat_nak_sent),
    .stat_replay        (stat_replay),
    .stat_restart       (stat_restart),
    .row_valid          (tx_row_valid),
    .row_ready          (tx_row_ready),
    .row_data           (tx_row_data),
    .row_ctrl           (tx_row_ctrl),
    .row_fill           (tx_row_fill),
    .*
  );

  string test_name;
  int    errors = 0;
  int    cases_run = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Stimulus changes on the falling edge.
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // CRC REFERENCE
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ value[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_bytes(logic [15:0] crc, logic [63:0] word, int first, int count);
    for (int index = first; index < first + count; index++) begin
      crc = crc_byte(crc, word[8*index +: 8]);
    end
    return crc;
  endfunction

  // LANE FIFO READ SIDES
  // Rows are pushed on the falling edge and seen from the next rising edge,
  // so the offsets below are exact in core cycles.
  logic [35:0] lane_queue[4][$];

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_pop[lane] === 1'b1) begin
        void'(lane_queue[lane].pop_front());
      end
      lane_valid[lane] <= lane_queue[lane].size() != 0;
      lane_word[lane]  <= (lane_queue[lane].size() != 0) ? lane_queue[lane][0] : '0;
      lane_count[lane] <= 5'(lane_queue[lane].size());
    end
  end

  typedef struct {
    logic [127:0] data;
    logic [15:0]  ctrl;
  } row_t;

  function automatic row_t make_row(logic [63:0] word0, logic [7:0] flags0, logic [63:0] word1, logic [7:0] flags1);
    row_t row;
    row.data = {word1, word0};
    row.ctrl = {flags1, flags0};
    return row;
  endfunction

  function automatic void push_row(row_t row);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].push_back({row.ctrl[4*lane +: 4], row.data[32*lane +: 32]});
    end
  endfunction

  function automatic row_t filler_row();
    return make_row(FILLER, 8'h01, FILLER, 8'h01);
  endfunction

  function automatic row_t marker_row();
    row_t row;
    row.data = {4{MARKER_LANE}};
    row.ctrl = 16'hFFFF;
    return row;
  endfunction

  // Marker on lanes 0 and 1 only, which breaks the lock.
  function automatic row_t partial_marker_row();
    return make_row({2{MARKER_LANE}}, 8'hFF, FILLER, 8'h01);
  endfunction

  // An isolated marker between fillers, which locks the receiver or keeps
  // its marker count low.
  task automatic send_marker();
    push_row(filler_row());
    tick(4);
    push_row(marker_row());
    tick(4);
    push_row(filler_row());
    tick(4);
  endtask

  // TRANSMIT LANES
  // Eight rows of lane FIFO, one row leaving every 3.77 core cycles, and no
  // row taken in two cycles running, as the transmit gearbox does. The
  // FIFOs' full flag is registered and set in reset, so a row can still be
  // taken in the first cycle of a lane reset, and is then lost. The FIFO is
  // full while the core side has not yet seen the read of the oldest of
  // eight rows.
  int lane_level = 0;                   // rows in the FIFO as the core side sees it
  int lane_phase = 0;
  bit row_taken = 1'b0;
  bit lane_full = 1'b0;

  assign tx_row_ready = ~row_taken & ~lane_full & (lane_level < 8);

  // LANE FIFO 0
  // The core side sees the entry of the next write and the PHY side's read
  // pointer in Gray code through two flops. About half of the reads, by the
  // phase of the PHY clock, reach the first flop one cycle late, so the core
  // side sees a read two or three cycles after it. Both are 0 while the
  // lanes are in reset.
  typedef struct {
    logic [127:0] data;
    logic [15:0]  ctrl;
    logic [1:0]   fill;
  } lane_row_t;

  lane_row_t   lane_rows[$];            // handed over, not yet read
  logic [1:0]  rows_unseen[$];          // NAKs of the rows read that the core side has not seen
  int          lane_writes = 0;
  int          lane_reads = 0;
  bit          read_before = 1'b0;      // a read in the last cycle
  bit          read_late = 1'b0;
  bit          lane_reset_before = 1'b0;
  logic [3:0]  read_gray_phy = '0;
  logic [3:0]  read_gray_first = '0;
  logic [3:0]  read_gray_second = '0;
  logic [3:0]  read_gray_sampled = '0;  // as the scheduler sampled it last

  // A NAK read out but not yet seen by the core side when the lanes enter
  // reset has reached the partner, and may still count as dropped.
  int          window_words = 0;
  int          window_naks[2] = '{0, 0};

  // One NAK word of `track_class`, by the cycle in which it went into the
  // FIFO and the cycle in which the core side saw it read
  int          track_class = -1;
  int          track_written = -1;
  int          track_ahead = 0;
  int          track_seen = -1;

  assign lane_address   = lane_reset ? 3'd0 : 3'(lane_writes);
  assign lane_read_gray = lane_reset ? 4'd0 : read_gray_second;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] row_nak_bits(lane_row_t row);
    logic [1:0] naks;
    naks = '0;
    for (int half = 0; half < 2; half++) begin
      if (!row.fill[half] && row.ctrl[8*half] && row.data[64*half +: 8] == SYMBOL_CONTROL) begin
        naks = naks | {row.data[64*half + 30], row.data[64*half + 13]};
      end
    end
    return naks;
  endfunction

  // PARTNER RECEIVER
  // The partner takes our frames in sequence while it is UP and drains them
  // at once. It does not check their contents.
  typedef struct {
    int          cycle;
    logic [63:0] word;
  } logged_word_t;

  logged_word_t our_init[$];
  logged_word_t our_control[$];
  int           nak_cycles[2][$];
  int           nak_words = 0;
  int           our_headers = 0;
  bit           partner_up = 1'b0;
  int           partner_expected[2] = '{0, 0};
  int           partner_drained[2] = '{0, 0};
  int           partner_seq[2] = '{0, 0};
  int           tx_frame_class = 0;
  int           tx_frame_seq = 0;

  // INIT words with restart seen set must carry the restarted fields.
  bit           restart_check = 1'b0;
  string        restart_name;
  int           restart_words = 0;
  int           restart_held[2] = '{0, 0};

  task automatic take_word(logic [63:0] word, logic [7:0] flags);
    if (flags[0] !== 1'b1 || flags == 8'hFF) begin
      return;
    end
    case (word[7:0])
      SYMBOL_INIT: begin
        our_init.push_back('{cycle: cycle, word: word});
        if (restart_check && word[44]) begin
          restart_words++;
          if (word[12:8] != 5'd0 || word[29:25] != 5'd0
              || word[24:14] != 11'(512 - restart_held[0]) || word[41:31] != 11'(512 - restart_held[1])) begin
            fail($sformatf("%s: INIT word with restart seen set carries expected %0d/%0d and limits %0d/%0d, the restarted values are 0/0 and %0d/%0d",
                           restart_name, word[12:8], word[29:25], word[24:14], word[41:31],
                           512 - restart_held[0], 512 - restart_held[1]));
          end
        end
      end
      SYMBOL_CONTROL: begin
        our_control.push_back('{cycle: cycle, word: word});
        if (word[13] | word[30]) begin
          nak_words++;
        end
        if (word[13]) begin
          nak_cycles[0].push_back(cycle);
        end
        if (word[30]) begin
          nak_cycles[1].push_back(cycle);
        end
      end
      SYMBOL_HEADER: begin
        tx_frame_class = int'(word[13]);
        tx_frame_seq   = int'(word[12:8]);
        our_headers++;
      end
      SYMBOL_TRAILER: begin
        if (partner_up && tx_frame_seq == partner_expected[tx_frame_class]) begin
          partner_expected[tx_frame_class] = (partner_expected[tx_frame_class] + 1) % 32;
          partner_drained[tx_frame_class]  = (partner_drained[tx_frame_class] + (int'(word[16:8]) + 7) / 8 + 1) % 2048;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Only rows read out of the lane FIFOs reach the partner.
  always @(posedge clk) begin
    bit         drain;
    bit         read;
    int         phase;
    lane_row_t  row;
    logic [1:0] naks;

    drain = lane_phase + 100 >= 377;
    phase = drain ? lane_phase + 100 - 377 : lane_phase + 100;
    lane_phase        <= phase;
    row_taken         <= ~lane_reset & tx_row_valid & tx_row_ready;
    lane_full         <= lane_reset;
    lane_reset_before <= lane_reset;

    if (lane_reset) begin
      if (!lane_reset_before) begin
        foreach (rows_unseen[index]) begin
          window_words   += int'(rows_unseen[index] != 2'b00);
          window_naks[0] += int'(rows_unseen[index][0]);
          window_naks[1] += int'(rows_unseen[index][1]);
        end
      end
      lane_rows.delete();
      rows_unseen.delete();
      lane_writes       <= 0;
      lane_reads        <= 0;
      read_before       <= 1'b0;
      read_late         <= 1'b0;
      read_gray_phy     <= '0;
      read_gray_first   <= '0;
      read_gray_second  <= '0;
      read_gray_sampled <= '0;
      lane_level        <= 0;
    end
    else begin
      // read seen by the core side
      if (lane_read_gray != read_gray_sampled && rows_unseen.size() > 0) begin
        naks = rows_unseen.pop_front();
        if (track_class >= 0 && track_written >= 0 && track_seen < 0 && naks[track_class]) begin
          track_seen = cycle;
        end
      end
      read_gray_sampled <= lane_read_gray;
      read_gray_second  <= read_gray_first;
      if (!(read_before && read_late)) begin
        read_gray_first <= read_gray_phy;
      end

      // PHY side read
      read = drain && lane_rows.size() > 0;
      if (read) begin
        row = lane_rows.pop_front();
        for (int half = 0; half < 2; half++) begin
          if (!row.fill[half]) begin
            take_word(row.data[64*half +: 64], row.ctrl[8*half +: 8]);
          end
        end
        rows_unseen.push_back(row_nak_bits(row));
        lane_reads    <= lane_reads + 1;
        read_gray_phy <= to_gray(4'(lane_reads + 1));
        read_late     <= phase < 50;
      end
      read_before <= read;

      // hand-off
      if (tx_row_valid && tx_row_ready) begin
        row  = '{data: tx_row_data, ctrl: tx_row_ctrl, fill: tx_row_fill};
        naks = row_nak_bits(row);
        if (track_class >= 0 && track_written < 0 && naks[track_class]) begin
          track_written = cycle;
          track_ahead   = lane_rows.size();
        end
        lane_rows.push_back(row);
        lane_writes <= lane_writes + 1;
      end
      lane_level <= lane_rows.size() + rows_unseen.size();
    end
  end

  // NAKS_SENT EVENTS
  int naks_counted = 0;

  always @(posedge clk) begin
    if (!reset && stat_nak_sent === 1'b1) begin
      naks_counted++;
    end
  end

  // While `count_watch` is set, NAKS_SENT must never run ahead of the
  // control words with a NAK read out of the lane FIFOs.
  bit count_watch = 1'b0;
  int counted_base = 0;
  int words_base = 0;
  int count_ahead_cycle = -1;

  always @(posedge clk) begin
    if (count_watch && count_ahead_cycle < 0 && naks_counted - counted_base > nak_words - words_base) begin
      count_ahead_cycle = cycle;
    end
  end

  // First cycle out of UP, as the core side samples the link state
  int link_left_cycle = -1;
  bit link_was_up = 1'b0;

  always @(posedge clk) begin
    if (link_was_up && link_state !== UP) begin
      link_left_cycle <= cycle;
    end
    link_was_up <= link_state === UP;
  end

  // ISP SINK
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        error;
  } isp_word_t;

  isp_word_t isp_log[2][$];

  always @(posedge clk) begin
    if (!reset && isp_valid === 1'b1 && isp_ready) begin
      isp_log[isp_tc].push_back('{data: isp_data, keep: isp_keep, last: isp_last, error: isp_error});
    end
  end

  // CAMERA SOURCE
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        tc;
  } cam_word_t;

  cam_word_t cam_queue[$];

  always @(posedge clk) begin
    if (cam_valid && cam_ready === 1'b1) begin
      void'(cam_queue.pop_front());
    end
    if (cam_queue.size() != 0) begin
      cam_valid <= 1'b1;
      cam_data  <= cam_queue[0].data;
      cam_keep  <= cam_queue[0].keep;
      cam_last  <= cam_queue[0].last;
      cam_tc    <= cam_queue[0].tc;
    end
    else begin
      cam_valid <= 1'b0;
    end
  end

  function automatic void queue_cam_packet(int class_index, int bytes);
    int words;
    words = (bytes + 7) / 8;
    for (int index = 0; index < words; index++) begin
      cam_queue.push_back('{data: {$urandom, $urandom}, keep: 8'hFF, last: index == words - 1, tc: 1'(class_index)});
    end
  endfunction

  // PARTNER TRANSMITTER
  function automatic logic [1:0][10:0] partner_limit();
    logic [1:0][10:0] limit;
    for (int class_index = 0; class_index < 2; class_index++) begin
      limit[class_index] = 11'((partner_drained[class_index] + 512) % 2048);
    end
    return limit;
  endfunction

  function automatic logic [63:0] partner_word(bit init, bit restart, bit seen, bit restart_seen);
    logic [63:0]      word;
    logic [1:0][10:0] limit;
    limit = partner_limit();
    word        = '0;
    word[7:0]   = init ? SYMBOL_INIT : SYMBOL_CONTROL;
    word[12:8]  = 5'(partner_expected[0]);
    word[24:14] = limit[0];
    word[29:25] = 5'(partner_expected[1]);
    word[41:31] = limit[1];
    word[42]    = init & restart;
    word[43]    = init & seen;
    word[44]    = init & restart_seen;
    word[63:48] = crc_bytes(16'hFFFF, word, 1, 5);
    return word;
  endfunction

  typedef struct {
    logic [63:0] word;
    logic [7:0]  flags;
  } link_word_t;

  // One frame of full payload words. A damaged frame has one payload bit
  // flipped after its CRC was taken.
  function automatic void build_frame(int class_index, int seq, bit sop, bit eop, int words, bit damaged,
                                      ref link_word_t frame[$], ref logic [63:0] payload[$]);
    logic [63:0] header;
    logic [63:0] trailer;
    logic [15:0] crc;
    frame.delete();
    payload.delete();
    header       = '0;
    header[7:0]  = SYMBOL_HEADER;
    header[12:8] = 5'(seq);
    header[13]   = 1'(class_index);
    header[14]   = sop;
    crc = crc_bytes(16'hFFFF, header, 1, 7);
    for (int index = 0; index < words; index++) begin
      payload.push_back({$urandom, $urandom});
      crc = crc_bytes(crc, payload[index], 0, 8);
    end
    trailer        = '0;
    trailer[7:0]   = SYMBOL_TRAILER;
    trailer[16:8]  = 9'(8 * words);
    trailer[17]    = eop;
    crc = crc_bytes(crc, trailer, 1, 5);
    trailer[63:48] = crc;
    frame.push_back('{word: header, flags: 8'h01});
    for (int index = 0; index < words; index++) begin
      logic [63:0] data;
      data = payload[index];
      if (damaged && index == 0) begin
        data[5] = ~data[5];
      end
      frame.push_back('{word: data, flags: 8'h00});
    end
    frame.push_back('{word: trailer, flags: 8'h01});
  endfunction

  // A frame starts in word 0 of a row; an odd word count leaves a filler in
  // word 1 of the last row.
  function automatic void frame_rows(link_word_t frame[$], ref row_t rows[$]);
    rows.delete();
    for (int index = 0; index < frame.size(); index += 2) begin
      if (index + 1 < frame.size()) begin
        rows.push_back(make_row(frame[index].word, frame[index].flags, frame[index + 1].word, frame[index + 1].flags));
      end
      else begin
        rows.push_back(make_row(frame[index].word, frame[index].flags, FILLER, 8'h01));
      end
    end
  endfunction

  task automatic send_rows(row_t rows[$], int gap);
    foreach (rows[index]) begin
      push_row(rows[index]);
      tick(gap);
    end
  endtask

  // LINK STATE HELPERS
  task automatic wait_state(logic [1:0] state, int limit, string name);
    int waited;
    waited = 0;
    while (link_state !== state && waited < limit) begin
      tick();
      waited++;
    end
    if (link_state !== state) begin
      fail($sformatf("%s: link state %0d, expected %0d after %0d cycles", name, link_state, state, limit));
    end
  endtask

  task automatic relock(string name);
    tick(8);
    send_marker();
    wait_state(INIT, 200, name);
  endtask

  // Partner side of one visit to INIT, from our INIT state to UP. The
  // partner keeps its restart flag until our INIT words show that the
  // restart was applied, and on reaching UP sends from the sequence that
  // our INIT words acknowledge.
  task automatic partner_visit(bit restart, string name);
    int first_word;
    wait_state(INIT, 20000, name);
    first_word = our_init.size();
    partner_up = 1'b0;
    for (int tries = 0; tries < 40 && link_state != UP; tries++) begin
      bit seen;
      bit restart_seen;
      seen         = our_init.size() > first_word;
      restart_seen = 1'b0;
      for (int index = first_word; index < our_init.size(); index++) begin
        restart_seen |= our_init[index].word[42];
        if (our_init[index].word[44]) begin
          restart = 1'b0;
        end
      end
      push_row(make_row(partner_word(1'b1, restart, seen, restart_seen), 8'h01, FILLER, 8'h01));
      tick(16);
    end
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP after the partner's INIT words", name));
      return;
    end
    partner_up = 1'b1;
    if (our_init.size() > first_word) begin
      partner_seq[0] = int'(our_init[$].word[12:8]);
      partner_seq[1] = int'(our_init[$].word[29:25]);
    end
    tick(16);
  endtask

  // Acknowledgement and credit for our frames.
  task automatic partner_control();
    push_row(make_row(FILLER, 8'h01, partner_word(1'b0, 1'b0, 1'b0, 1'b0), 8'h01));
    tick(4);
  endtask

  task automatic power_up();
    reset = 1'b1;
    tick(10);
    reset = 1'b0;
    tick(20);
    send_marker();
    partner_visit(1'b1, "power-up");
  endtask

  function automatic bit same_payload(int class_index, int first, logic [63:0] payload[$]);
    if (isp_log[class_index].size() != first + payload.size()) begin
      return 1'b0;
    end
    foreach (payload[index]) begin
      isp_word_t item;
      item = isp_log[class_index][first + index];
      if (item.data !== payload[index] || item.keep !== 8'hFF || item.error !== 1'b0
          || item.last !== (index == payload.size() - 1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // FRAME ENDING IN UP
  // The trailer of row r comes before the word or row that takes the link
  // out of UP, in row r or r+1, with the next row `spacing` cycles later.
  // The lanes keep order, so the frame ended in UP and must be stored.
  // INIT word placements: 0 in word 0 of row r+1, 1 in word 1 of row r+1,
  // both after a trailer in word 1, and 2 in word 1 of row r after a trailer
  // in word 0. Loss of lock: a partial marker row r+1 after a trailer in
  // word 1 (placement 0) or word 0 (placement 1).
  task automatic frame_end_case(bit lock_exit, int placement, int spacing, bit burst, int words, int class_index);
    string            name;
    int               seq;
    int               isp_first;
    int               init_first;
    int               acknowledged;
    link_word_t       frame[$];
    logic [63:0]      payload[$];
    row_t             rows[$];
    row_t             exit_row;
    logic [63:0]      exit_word;

    name = $sformatf("%s, placement %0d, next row after %0d cycles, %s, class %0d, %0d payload words",
                     lock_exit ? "loss of lock" : "INIT word", placement, spacing,
                     burst ? "last rows together" : "rows 4 cycles apart", class_index, words);
    cases_run++;
    send_marker();
    tick(8);
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP before the frame", name));
      return;
    end

    seq = partner_seq[class_index];
    build_frame(class_index, seq, 1'b1, 1'b1, words, 1'b0, frame, payload);
    frame_rows(frame, rows);
    exit_word = partner_word(1'b1, 1'b0, 1'b0, 1'b0);
    if (!lock_exit && placement == 2) begin
      rows[$].data[127:64] = exit_word;
      rows[$].ctrl[15:8]   = 8'h01;
    end
    if (lock_exit) begin
      exit_row = partial_marker_row();
    end
    else if (placement == 0) begin
      exit_row = make_row(exit_word, 8'h01, FILLER, 8'h01);
    end
    else begin
      exit_row = make_row(FILLER, 8'h01, exit_word, 8'h01);
    end

    isp_first  = isp_log[class_index].size();
    init_first = our_init.size();
    foreach (rows[index]) begin
      push_row(rows[index]);
      if (index < rows.size() - 1 && !(burst && index == rows.size() - 2)) begin
        tick(4);
      end
    end
    if (lock_exit || placement != 2) begin
      tick(spacing);
      push_row(exit_row);
    end
    tick(16);
    if (link_state == UP) begin
      fail($sformatf("%s: link still UP after the exit", name));
    end
    if (lock_exit) begin
      relock(name);
    end
    tick(300);

    // The new visit's INIT words must acknowledge the frame.
    acknowledged = -1;
    for (int index = init_first; index < our_init.size(); index++) begin
      acknowledged = int'(our_init[index].word[17*class_index+8 +: 5]);
    end
    if (!same_payload(class_index, isp_first, payload)) begin
      fail($sformatf("%s: frame %0d ended before the link left UP but was not stored (%0d of %0d words at the ISP port)",
                     name, seq, isp_log[class_index].size() - isp_first, words));
    end
    if (acknowledged != (seq + 1) % 32) begin
      fail($sformatf("%s: INIT words of the new visit carry expected %0d, the frame %0d is not acknowledged",
                     name, acknowledged, seq));
    end
    partner_visit(1'b0, name);
  endtask

  task automatic test_frame_end();
    int sizes_even[3] = '{2, 4, 34};
    int sizes_odd[3]  = '{1, 3, 33};
    int index;
    index = 0;
    power_up();
    for (int lock_exit = 0; lock_exit < 2; lock_exit++) begin
      for (int placement = 0; placement < (lock_exit ? 2 : 3); placement++) begin
        bit odd;
        odd = lock_exit ? placement == 1 : placement == 2;
        for (int burst = 0; burst < 2; burst++) begin
          for (int spacing = 1; spacing <= 6; spacing++) begin
            int words;
            if (!lock_exit && placement == 2 && spacing > 1) begin
              continue;
            end
            words = odd ? sizes_odd[index % 3] : sizes_even[index % 3];
            frame_end_case(1'(lock_exit), placement, spacing, 1'(burst), words, index % 2);
            index++;
          end
        end
      end
    end
  endtask

  // NAK DUE WHEN THE LINK LEAVES UP
  // Our transmitter is inside a frame of its own, so the NAK of a damaged
  // frame waits, and the link leaves UP `delay` cycles after the damaged
  // frame's trailer row. The partner then replays that frame, damaged again.
  // With our transmitter idle the NAK leaves before the exit, and the replay
  // must then get none.
  task automatic nak_exit_case(bit lock_exit, int delay, int class_index, bit busy);
    string       name;
    int          seq;
    int          headers;
    int          naks_first;
    int          naks_at_exit;
    int          naks_replay;
    int          isp_first;
    int          waited;
    link_word_t  frame[$];
    logic [63:0] payload[$];
    row_t        bad_rows[$];
    row_t        good_rows[$];

    name = $sformatf("%s %0d cycles after the damaged frame, class %0d, %s",
                     lock_exit ? "loss of lock" : "INIT word", delay, class_index,
                     busy ? "our frame in flight" : "our transmitter idle");
    cases_run++;
    send_marker();
    partner_control();
    tick(8);
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP before the frame", name));
      return;
    end

    if (busy) begin
      headers = our_headers;
      queue_cam_packet(0, 3 * 272);
      waited = 0;
      while (our_headers == headers && waited < 600) begin
        tick();
        waited++;
      end
      if (our_headers == headers) begin
        fail($sformatf("%s: our frame did not start", name));
        return;
      end
    end

    seq = partner_seq[class_index];
    build_frame(class_index, seq, 1'b1, 1'b1, 2, 1'b1, frame, payload);
    frame_rows(frame, bad_rows);
    naks_first = nak_cycles[class_index].size();
    foreach (bad_rows[index]) begin
      push_row(bad_rows[index]);
      if (index < bad_rows.size() - 1) begin
        tick(4);
      end
    end
    tick(delay);
    if (lock_exit) begin
      push_row(partial_marker_row());
    end
    else begin
      push_row(make_row(partner_word(1'b1, 1'b0, 1'b0, 1'b0), 8'h01, FILLER, 8'h01));
    end
    partner_up = 1'b0;
    tick(16);
    if (link_state == UP) begin
      fail($sformatf("%s: link still UP after the exit", name));
    end
    if (lock_exit) begin
      relock(name);
    end
    partner_visit(1'b0, name);
    naks_at_exit = nak_cycles[class_index].size() - naks_first;

    // The partner replays the frame, and it arrives damaged again.
    naks_first = nak_cycles[class_index].size();
    send_rows(bad_rows, 4);
    tick(500);
    naks_replay = nak_cycles[class_index].size() - naks_first;
    $display("%s: %0d NAK before the exit, %0d for the replay", name, naks_at_exit, naks_replay);
    if (!busy && naks_at_exit == 0) begin
      fail($sformatf("%s: NAK of class %0d did not leave while the transmitter was idle", name, class_index));
    end
    if (naks_at_exit == 0 && naks_replay == 0) begin
      fail($sformatf("%s: no NAK of class %0d for damaged frame %0d received in UP, and none was sent before the link left UP",
                     name, class_index, seq));
    end
    if (naks_at_exit != 0 && naks_replay != 0) begin
      fail($sformatf("%s: class %0d sent a second NAK for frame %0d before storing it", name, class_index, seq));
    end

    // The frame at last arrives whole.
    isp_first = isp_log[class_index].size();
    build_frame(class_index, seq, 1'b1, 1'b1, 2, 1'b0, frame, payload);
    frame_rows(frame, good_rows);
    send_rows(good_rows, 4);
    tick(200);
    if (!same_payload(class_index, isp_first, payload)) begin
      fail($sformatf("%s: frame %0d not stored when it arrived whole", name, seq));
    end
    partner_seq[class_index] = (seq + 1) % 32;

    // Our packet finishes and is acknowledged.
    waited = 0;
    while (cam_queue.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    tick(600);
    partner_control();
  endtask

  task automatic test_nak_exit();
    power_up();
    for (int lock_exit = 0; lock_exit < 2; lock_exit++) begin
      for (int delay = 1; delay <= 16; delay++) begin
        nak_exit_case(1'(lock_exit), delay, delay % 2, 1'b1);
      end
      nak_exit_case(1'(lock_exit), 40, lock_exit, 1'b0);
    end
  endtask

  // NAK AT A PHY RESET
  // A PHY reset reaches the core side of the lanes `offset` cycles after the
  // receive side requests the NAK of a damaged frame, and lasts 16 cycles.
  // A control word taken in the last cycles of UP can then turn into filler,
  // go to lane FIFOs in reset or still be in them. Either its NAK left the
  // FIFOs before the exit, or the class must NAK the replay. The replay
  // arrives damaged twice, and the frame gets exactly one NAK over the case,
  // or two if the first was read out within the few cycles before the reset
  // that the core side needs to see it.
  task automatic nak_phy_reset_case(int offset, int class_index, bit busy);
    string       name;
    int          seq;
    int          headers;
    int          naks_first;
    int          naks_at_exit;
    int          naks_replay;
    int          naks_repeat;
    int          counted_first;
    int          words_first;
    int          window_first;
    int          window_words_first;
    int          window;
    int          isp_first;
    int          waited;
    link_word_t  frame[$];
    logic [63:0] payload[$];
    row_t        bad_rows[$];
    row_t        good_rows[$];

    name = $sformatf("PHY reset %0d cycles after the NAK request, class %0d, %s", offset, class_index,
                     busy ? "our frame in flight" : "our transmitter idle");
    cases_run++;
    send_marker();
    partner_control();
    tick(8);
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP before the frame", name));
      return;
    end

    if (busy) begin
      headers = our_headers;
      queue_cam_packet(0, 3 * 272);
      waited = 0;
      while (our_headers == headers && waited < 600) begin
        tick();
        waited++;
      end
      if (our_headers == headers) begin
        fail($sformatf("%s: our frame did not start", name));
        return;
      end
    end

    counted_first      = naks_counted;
    words_first        = nak_words;
    window_first       = window_naks[class_index];
    window_words_first = window_words;
    seq = partner_seq[class_index];
    build_frame(class_index, seq, 1'b1, 1'b1, 2, 1'b1, frame, payload);
    frame_rows(frame, bad_rows);
    naks_first = nak_cycles[class_index].size();
    foreach (bad_rows[index]) begin
      push_row(bad_rows[index]);
      if (index < bad_rows.size() - 1) begin
        tick(4);
      end
    end
    waited = 0;
    while (rx_nak_request[class_index] !== 1'b1 && waited < 100) begin
      tick();
      waited++;
    end
    if (rx_nak_request[class_index] !== 1'b1) begin
      fail($sformatf("%s: damaged frame %0d raised no NAK request", name, seq));
    end

    // The receive lane FIFOs empty in the PHY reset.
    tick(offset);
    phy_reset = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    partner_up = 1'b0;
    tick(16);
    if (link_state == UP) begin
      fail($sformatf("%s: link still UP in the PHY reset", name));
    end
    phy_reset = 1'b0;
    relock(name);
    partner_visit(1'b0, name);
    naks_at_exit = nak_cycles[class_index].size() - naks_first;

    // Replay and a second replay, both damaged
    naks_first = nak_cycles[class_index].size();
    send_rows(bad_rows, 4);
    tick(500);
    naks_replay = nak_cycles[class_index].size() - naks_first;
    naks_first  = nak_cycles[class_index].size();
    send_rows(bad_rows, 4);
    tick(500);
    naks_repeat = nak_cycles[class_index].size() - naks_first;
    window      = window_naks[class_index] - window_first;
    $display("%s: %0d NAK before the exit, %0d for the replay, %0d for the second replay, %0d read out unseen at the reset",
             name, naks_at_exit, naks_replay, naks_repeat, window);
    if (naks_at_exit == 0 && naks_replay == 0) begin
      fail($sformatf("%s: no NAK of class %0d for damaged frame %0d received in UP, and none left the lane FIFOs before the link left UP",
                     name, class_index, seq));
    end
    if (naks_at_exit + naks_replay + naks_repeat > 1 + window) begin
      fail($sformatf("%s: class %0d sent %0d NAKs for frame %0d (%0d before the exit, %0d and %0d for the replays)",
                     name, class_index, naks_at_exit + naks_replay + naks_repeat, seq, naks_at_exit, naks_replay,
                     naks_repeat));
    end

    // The frame at last arrives whole.
    isp_first = isp_log[class_index].size();
    build_frame(class_index, seq, 1'b1, 1'b1, 2, 1'b0, frame, payload);
    frame_rows(frame, good_rows);
    send_rows(good_rows, 4);
    tick(200);
    if (!same_payload(class_index, isp_first, payload)) begin
      fail($sformatf("%s: frame %0d not stored when it arrived whole", name, seq));
    end
    partner_seq[class_index] = (seq + 1) % 32;

    waited = 0;
    while (cam_queue.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    tick(600);
    partner_control();

    // A NAKS_SENT event for every control word with a NAK that left the
    // lane FIFOs, except one that the reset caught unseen
    if (naks_counted - counted_first > nak_words - words_first
        || naks_counted - counted_first < nak_words - words_first - (window_words - window_words_first)) begin
      fail($sformatf("%s: %0d NAKS_SENT events for %0d control words with a NAK sent, %0d of them read out unseen at the reset",
                     name, naks_counted - counted_first, nak_words - words_first, window_words - window_words_first));
    end
  endtask

  task automatic test_nak_phy_reset();
    power_up();
    for (int busy = 0; busy < 2; busy++) begin
      for (int offset = 0; offset <= 10; offset++) begin
        nak_phy_reset_case(offset, offset % 2, 1'(busy));
      end
    end
  endtask

  // NAK IN THE LANE FIFOS WHEN THE LINK LEAVES UP
  // Our frame keeps the lane FIFOs full, so the NAK of a damaged frame goes
  // in behind queued rows. The partner's INIT word or a loss of lock follows
  // `delay` cycles after that write, without a lane reset, so the word
  // leaves the FIFOs in any case. The replay after UP arrives damaged. The
  // class must NAK it if the link left UP before the word was read out, and
  // must not if the core side had seen the read more than a cycle before.
  // In between, either is allowed. NAKS_SENT must count every NAK word read
  // out exactly once, and none before its read.
  int lanes_before_read[2] = '{0, 0};

  task automatic nak_in_lanes_case(bit lock_exit, int delay, int class_index);
    string       name;
    int          seq;
    int          headers;
    int          naks_first;
    int          naks_replay;
    int          read_cycle;
    int          isp_first;
    int          waited;
    link_word_t  frame[$];
    logic [63:0] payload[$];
    row_t        bad_rows[$];
    row_t        good_rows[$];

    name = $sformatf("%s %0d cycles after the NAK went into the lane FIFOs, class %0d",
                     lock_exit ? "loss of lock" : "INIT word", delay, class_index);
    cases_run++;
    send_marker();
    partner_control();
    tick(8);
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP before the frame", name));
      return;
    end

    headers = our_headers;
    queue_cam_packet(0, 3 * 272);
    waited = 0;
    while (our_headers == headers && waited < 600) begin
      tick();
      waited++;
    end
    if (our_headers == headers) begin
      fail($sformatf("%s: our frame did not start", name));
      return;
    end

    counted_base      = naks_counted;
    words_base        = nak_words;
    count_ahead_cycle = -1;
    count_watch       = 1'b1;
    track_written     = -1;
    track_seen        = -1;
    track_class       = class_index;
    seq = partner_seq[class_index];
    build_frame(class_index, seq, 1'b1, 1'b1, 2, 1'b1, frame, payload);
    frame_rows(frame, bad_rows);
    naks_first = nak_cycles[class_index].size();
    foreach (bad_rows[index]) begin
      push_row(bad_rows[index]);
      if (index < bad_rows.size() - 1) begin
        tick(4);
      end
    end
    waited = 0;
    while (track_written < 0 && waited < 2000) begin
      tick();
      waited++;
    end
    if (track_written < 0) begin
      fail($sformatf("%s: the NAK of damaged frame %0d never went into the lane FIFOs", name, seq));
      track_class = -1;
      count_watch = 1'b0;
      return;
    end

    // Exit without a lane reset
    tick(delay);
    link_left_cycle = -1;
    if (lock_exit) begin
      push_row(partial_marker_row());
    end
    else begin
      push_row(make_row(partner_word(1'b1, 1'b0, 1'b0, 1'b0), 8'h01, FILLER, 8'h01));
    end
    partner_up = 1'b0;
    tick(16);
    if (link_left_cycle < 0) begin
      fail($sformatf("%s: link still UP after the exit", name));
    end
    if (lock_exit) begin
      relock(name);
    end
    partner_visit(1'b0, name);
    track_class = -1;
    if (nak_cycles[class_index].size() == naks_first) begin
      fail($sformatf("%s: the NAK word of frame %0d never left the lane FIFOs", name, seq));
      count_watch = 1'b0;
      return;
    end
    read_cycle = nak_cycles[class_index][naks_first];

    // The word counts once the core side has seen its read, also outside UP.
    waited = 0;
    while ((track_seen < 0 || cycle < track_seen + 4) && waited < 100) begin
      tick();
      waited++;
    end
    if (naks_counted - counted_base != nak_words - words_base) begin
      fail($sformatf("%s: %0d NAKS_SENT events for %0d control words with a NAK read out, after the NAK word of frame %0d was read out at cycle %0d",
                     name, naks_counted - counted_base, nak_words - words_base, seq, read_cycle));
    end

    // The partner replays the frame, and it arrives damaged again.
    naks_first = nak_cycles[class_index].size();
    send_rows(bad_rows, 4);
    tick(500);
    naks_replay = nak_cycles[class_index].size() - naks_first;
    $display("%s: written at %0d behind %0d rows, link left UP at %0d, read out at %0d, seen at %0d, %0d NAK for the replay",
             name, track_written, track_ahead, link_left_cycle, read_cycle, track_seen, naks_replay);
    if (link_left_cycle >= 0 && link_left_cycle <= read_cycle) begin
      lanes_before_read[lock_exit]++;
      if (naks_replay != 1) begin
        fail($sformatf("%s: the link left UP at cycle %0d before the NAK word of frame %0d was read out at %0d, and the damaged replay got %0d NAKs of class %0d",
                       name, link_left_cycle, seq, read_cycle, naks_replay, class_index));
      end
    end
    else if (track_seen >= 0 && link_left_cycle > track_seen + 1) begin
      if (naks_replay != 0) begin
        fail($sformatf("%s: class %0d sent a second NAK for frame %0d, whose NAK word was read out at %0d and seen at %0d before the link left UP at %0d",
                       name, class_index, seq, read_cycle, track_seen, link_left_cycle));
      end
    end
    else if (naks_replay > 1) begin
      fail($sformatf("%s: %0d NAKs of class %0d for one damaged replay of frame %0d", name, naks_replay, class_index, seq));
    end

    // The frame at last arrives whole.
    isp_first = isp_log[class_index].size();
    build_frame(class_index, seq, 1'b1, 1'b1, 2, 1'b0, frame, payload);
    frame_rows(frame, good_rows);
    send_rows(good_rows, 4);
    tick(200);
    if (!same_payload(class_index, isp_first, payload)) begin
      fail($sformatf("%s: frame %0d not stored when it arrived whole", name, seq));
    end
    partner_seq[class_index] = (seq + 1) % 32;

    waited = 0;
    while (cam_queue.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    tick(600);
    partner_control();
    tick(20);
    count_watch = 1'b0;

    if (count_ahead_cycle >= 0) begin
      fail($sformatf("%s: NAKS_SENT ran ahead of the NAK words read out at cycle %0d", name, count_ahead_cycle));
    end
    if (naks_counted - counted_base != nak_words - words_base) begin
      fail($sformatf("%s: %0d NAKS_SENT events for %0d control words with a NAK read out", name,
                     naks_counted - counted_base, nak_words - words_base));
    end
  endtask

  task automatic test_nak_in_lanes();
    power_up();
    for (int lock_exit = 0; lock_exit < 2; lock_exit++) begin
      for (int delay = 0; delay <= 40; delay++) begin
        nak_in_lanes_case(1'(lock_exit), delay, delay % 2);
      end
    end
    for (int lock_exit = 0; lock_exit < 2; lock_exit++) begin
      if (lanes_before_read[lock_exit] < 3) begin
        fail($sformatf("%s: only %0d cases left UP before the NAK word was read out",
                       lock_exit ? "loss of lock" : "INIT word", lanes_before_read[lock_exit]));
      end
    end
  endtask

  // INIT FIELDS AFTER A PARTNER RESTART
  // Traffic raises both credit limits above 512, the ISP drains it, then
  // the partner has a core reset: no marker for 2,048 rows, then INIT words
  // with restart set, the first `phase` cycles after one of our INIT words.
  task automatic restart_case(int phase);
    string            name;
    int               isp_first[2];
    int               words_sent[2];
    int               rows_sent;
    int               mark;
    int               waited;
    link_word_t       frame[$];
    logic [63:0]      payload[$];
    row_t             rows[$];

    name = $sformatf("restart %0d cycles after our INIT word", phase);
    cases_run++;
    send_marker();
    tick(8);
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP before the traffic", name));
      return;
    end

    for (int class_index = 0; class_index < 2; class_index++) begin
      int frames;
      frames = (class_index == 0) ? 6 : 3;
      isp_first[class_index]  = isp_log[class_index].size();
      words_sent[class_index] = 0;
      for (int index = 0; index < frames; index++) begin
        build_frame(class_index, partner_seq[class_index], index == 0, index == frames - 1, 34, 1'b0, frame, payload);
        frame_rows(frame, rows);
        send_rows(rows, 4);
        partner_seq[class_index] = (partner_seq[class_index] + 1) % 32;
        words_sent[class_index] += 34;
      end
    end
    tick(400);
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (isp_log[class_index].size() - isp_first[class_index] != words_sent[class_index]) begin
        fail($sformatf("%s: class %0d traffic not drained (%0d of %0d words)", name, class_index,
                       isp_log[class_index].size() - isp_first[class_index], words_sent[class_index]));
      end
    end
    if (our_control.size() == 0 || our_control[$].word[24:14] == 11'd512 || our_control[$].word[41:31] == 11'd512) begin
      fail($sformatf("%s: limits not above 512 before the restart", name));
    end

    // Partner core reset: filler rows without a marker until our receiver
    // gives up the lock.
    rows_sent = 0;
    while (link_state != DOWN && rows_sent < 2200) begin
      push_row(filler_row());
      tick(2);
      rows_sent++;
    end
    if (link_state != DOWN) begin
      fail($sformatf("%s: lock kept through the partner's quiet period", name));
      return;
    end
    partner_expected = '{0, 0};
    partner_drained  = '{0, 0};
    partner_seq      = '{0, 0};
    relock(name);

    mark = our_init.size();
    waited = 0;
    while (our_init.size() == mark && waited < 200) begin
      tick();
      waited++;
    end
    tick(phase);
    restart_name  = name;
    restart_words = 0;
    restart_held  = '{0, 0};
    restart_check = 1'b1;
    partner_visit(1'b1, name);
    restart_check = 1'b0;
    if (restart_words == 0) begin
      fail($sformatf("%s: no INIT word with restart seen set", name));
    end
  endtask

  task automatic test_restart_fields();
    power_up();
    for (int phase = 0; phase < 20; phase++) begin
      restart_case(phase);
    end
  endtask

  // TRANSMIT PORT
  // A row that shows in the output register after an empty cycle or a
  // hand-off was loaded in the cycle before. That is the cycle in which the
  // scheduler took its control or INIT word.
  typedef enum int {
    LOAD_FRAME,
    LOAD_HEADER,
    LOAD_TRAILER,
    LOAD_CONTROL,
    LOAD_INIT,
    LOAD_MARKER,
    LOAD_FILLER
  } load_kind_t;

  int loads = 0;                        // rows loaded, as the port shows them
  int header_loads = 0;
  int last_header_load = -1;
  int frame_ends[$];                    // first load other than a marker after each trailer row
  bit frame_ending = 1'b0;
  int answer_loads[$];                  // INIT words taken in UP, by cycle
  int answer_rows[$];                   // and by row count
  bit answer_watch = 1'b0;
  int answer_trial = -1;
  bit port_valid_before = 1'b0;
  bit port_handoff_before = 1'b0;

  function automatic load_kind_t load_kind(logic [127:0] data, logic [15:0] ctrl, logic [1:0] fill);
    if (ctrl == 16'hFFFF) begin
      return LOAD_MARKER;
    end
    if (fill == 2'b11) begin
      return LOAD_FILLER;
    end
    if (fill == 2'b10 && ctrl == 16'h0001 && data[7:0] == SYMBOL_CONTROL) begin
      return LOAD_CONTROL;
    end
    if (fill == 2'b10 && ctrl == 16'h0001 && data[7:0] == SYMBOL_INIT) begin
      return LOAD_INIT;
    end
    if (ctrl[0] && data[7:0] == SYMBOL_HEADER) begin
      return LOAD_HEADER;
    end
    if ((ctrl[0] && data[7:0] == SYMBOL_TRAILER) || (ctrl[8] && data[71:64] == SYMBOL_TRAILER)) begin
      return LOAD_TRAILER;
    end
    return LOAD_FRAME;
  endfunction

  always @(posedge clk) begin
    load_kind_t kind;
    if (reset || lane_reset) begin
      port_valid_before   = 1'b0;
      port_handoff_before = 1'b0;
      frame_ending        = 1'b0;
    end
    else begin
      if (tx_row_valid === 1'b1 && (!port_valid_before || port_handoff_before)) begin
        kind = load_kind(tx_row_data, tx_row_ctrl, tx_row_fill);
        loads++;
        if (frame_ending && kind != LOAD_MARKER) begin
          frame_ends.push_back(cycle - 1);
          frame_ending = 1'b0;
        end
        case (kind)
          LOAD_HEADER: begin
            header_loads++;
            last_header_load = cycle - 1;
          end
          LOAD_TRAILER: begin
            frame_ending = 1'b1;
          end
          LOAD_INIT: begin
            if (link_state === UP) begin
              if (answer_watch && answer_rows.size() > 0 && loads - answer_rows[$] < 1024) begin
                fail($sformatf("trial %0d: INIT answers taken at cycles %0d and %0d, %0d issued rows apart, fewer than 1,024",
                               answer_trial, answer_loads[$], cycle - 1, loads - answer_rows[$]));
              end
              answer_loads.push_back(cycle - 1);
              answer_rows.push_back(loads);
            end
          end
          default: begin
          end
        endcase
      end
      port_valid_before   = tx_row_valid === 1'b1;
      port_handoff_before = tx_row_valid === 1'b1 && tx_row_ready && !lane_reset;
    end
  end

  // RECEIVE SIDE EVENTS
  // The cycle of the store is the first in which the expected sequence
  // shows the new value.
  logic [1:0][4:0] expected_sampled = '0;
  int              init_arrivals[$];    // INIT words with partner seen set, in UP
  int              withdraw_exchange = -1;
  int              withdraw_class = -1;
  int              withdraw_seq = 0;
  int              withdraw_request = -1;
  int              withdraw_store = -1;
  int              withdraw_naks = 0;

  always @(posedge clk) begin
    if (!reset) begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (class_index == withdraw_class && rx_expected_seq[class_index] !== expected_sampled[class_index]
            && withdraw_store < 0) begin
          withdraw_store = cycle;
        end
        if (class_index == withdraw_class && rx_nak_request[class_index] === 1'b1 && withdraw_request < 0) begin
          withdraw_request = cycle;
        end
      end
      if (ctl_valid === 1'b1 && ctl_is_init === 1'b1 && ctl_word[43] === 1'b1 && link_state === UP) begin
        init_arrivals.push_back(cycle);
      end
    end
    expected_sampled <= rx_expected_seq;
  end

  // NAK WITHDRAWN BY THE STORE
  // Our long frames keep the transmit side busy, so the NAK of a damaged
  // frame waits for the end of the frame in progress. The partner then sends
  // the same frame whole, timed so that its store lands `offset` cycles from
  // the cycle in which our frame ends and the scheduler takes the next word.
  // A NAK word of the class must carry the damaged frame's sequence. A NAK
  // taken by the cycle of the store must leave, and one still due then must
  // not.
  int withdraw_span = 64;               // our header load to the end of that frame
  int withdraw_latency = 20;            // last row pushed to the store
  int withdraw_offsets[int];            // exchanges by store cycle less end cycle
  int withdraw_hits = 0;

  task automatic withdraw_word(int class_index, int seq);
    string when;
    when = (withdraw_store >= 0) ? $sformatf("after the store at cycle %0d", withdraw_store) : "before the store";
    if (class_index != withdraw_class) begin
      fail($sformatf("exchange %0d, class %0d: NAK word with expected sequence %0d, and no damaged frame of class %0d outstanding",
                     withdraw_exchange, class_index, seq, class_index));
      return;
    end
    withdraw_naks++;
    if (seq != withdraw_seq) begin
      fail($sformatf("exchange %0d, class %0d: NAK word with expected sequence %0d %s, the damaged frame is %0d",
                     withdraw_exchange, class_index, seq, when, withdraw_seq));
    end
    else if (withdraw_naks > 1) begin
      fail($sformatf("exchange %0d, class %0d: NAK word %0d for damaged frame %0d, %s",
                     withdraw_exchange, class_index, withdraw_naks, withdraw_seq, when));
    end
  endtask

  always @(posedge clk) begin
    if (!reset && withdraw_exchange >= 0 && tx_row_valid === 1'b1 && tx_row_ready && !lane_reset) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] word;
        word = tx_row_data[64*half +: 64];
        if (!tx_row_fill[half] && tx_row_ctrl[8*half] && word[7:0] == SYMBOL_CONTROL) begin
          for (int class_index = 0; class_index < 2; class_index++) begin
            if (word[17*class_index+13]) begin
              withdraw_word(class_index, int'(word[17*class_index+8 +: 5]));
            end
          end
        end
      end
    end
  end

  function automatic int frame_end_after(int start);
    foreach (frame_ends[index]) begin
      if (frame_ends[index] > start) begin
        return frame_ends[index];
      end
    end
    return -1;
  endfunction

  task automatic nak_withdraw_exchange(int exchange, int class_index, int offset, int words);
    string       name;
    int          seq;
    int          headers;
    int          header;
    int          first_row;
    int          last_row;
    int          frame_end;
    int          distance;
    int          expected_naks;
    int          isp_first;
    int          waited;
    link_word_t  frame[$];
    logic [63:0] payload[$];
    row_t        bad_rows[$];
    row_t        good_rows[$];

    name = $sformatf("exchange %0d, class %0d", exchange, class_index);
    cases_run++;
    if (cam_queue.size() < 200) begin
      queue_cam_packet(0, 16 * 272);
    end
    partner_control();
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP", name));
      return;
    end

    headers = header_loads;
    waited = 0;
    while (header_loads == headers && waited < 1000) begin
      tick();
      waited++;
    end
    if (header_loads == headers) begin
      fail($sformatf("%s: none of our frames started", name));
      return;
    end
    header = last_header_load;

    // Damaged frame at the start of our frame
    seq = partner_seq[class_index];
    withdraw_exchange = exchange;
    withdraw_seq      = seq;
    withdraw_request  = -1;
    withdraw_store    = -1;
    withdraw_naks     = 0;
    withdraw_class    = class_index;
    build_frame(class_index, seq, 1'b1, 1'b1, words, 1'b1, frame, payload);
    frame_rows(frame, bad_rows);
    send_rows(bad_rows, 4);

    // The same frame whole, timed for the store
    build_frame(class_index, seq, 1'b1, 1'b1, words, 1'b0, frame, payload);
    frame_rows(frame, good_rows);
    first_row = header + withdraw_span + offset - withdraw_latency - 4 * (good_rows.size() - 1);
    while (cycle < first_row) begin
      tick();
    end
    isp_first = isp_log[class_index].size();
    last_row  = cycle;
    foreach (good_rows[index]) begin
      push_row(good_rows[index]);
      last_row = cycle;
      if (index < good_rows.size() - 1) begin
        tick(4);
      end
    end

    waited = 0;
    while ((withdraw_store < 0 || frame_end_after(header) < 0) && waited < 400) begin
      tick();
      waited++;
    end
    tick(120);
    frame_end = frame_end_after(header);
    if (withdraw_request < 0) begin
      fail($sformatf("%s: damaged frame %0d raised no NAK request", name, seq));
    end
    if (withdraw_store < 0 || !same_payload(class_index, isp_first, payload)) begin
      fail($sformatf("%s: frame %0d sent whole was not stored", name, seq));
      withdraw_class = -1;
      return;
    end
    if (frame_end < 0) begin
      fail($sformatf("%s: our frame loaded at cycle %0d did not end", name, header));
      withdraw_class = -1;
      return;
    end
    partner_seq[class_index] = (seq + 1) % 32;

    // Aim the next exchange by what this one measured.
    withdraw_span    = frame_end - header;
    withdraw_latency = withdraw_store - last_row;
    distance         = withdraw_store - frame_end;
    $display("%s, frame %0d of %0d words: NAK requested at %0d, stored at %0d, our frame ended at %0d, store %0d cycles from the end, %0d NAK words",
             name, seq, words, withdraw_request, withdraw_store, frame_end, distance, withdraw_naks);

    // The NAK was due before our frame ended, so it leaves if the store came
    // no later than the end, and is withdrawn if the store came earlier.
    if (withdraw_request >= 0 && withdraw_request + 2 <= frame_end) begin
      if (withdraw_offsets.exists(distance)) begin
        withdraw_offsets[distance]++;
      end
      else begin
        withdraw_offsets[distance] = 1;
      end
      if (distance == -1) begin
        withdraw_hits++;
      end
      expected_naks = (frame_end <= withdraw_store) ? 1 : 0;
      if (withdraw_naks != expected_naks) begin
        fail($sformatf("%s: %0d NAK words for damaged frame %0d stored at cycle %0d, our frame ended at %0d, %0d expected",
                       name, withdraw_naks, seq, withdraw_store, frame_end, expected_naks));
      end
    end
    withdraw_class = -1;

    if (naks_counted - counted_base != nak_words - words_base) begin
      fail($sformatf("%s: %0d NAKS_SENT events for %0d NAK words read out of the lane FIFOs since the case began",
                     name, naks_counted - counted_base, nak_words - words_base));
    end
  endtask

  task automatic test_nak_withdraw();
    int exchange;
    power_up();
    counted_base = naks_counted;
    words_base   = nak_words;
    exchange     = 0;
    for (int pass = 0; pass < 6; pass++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          nak_withdraw_exchange(exchange, class_index, offset, 1 + exchange % 3);
          exchange++;
        end
      end
    end
    withdraw_exchange = -1;

    foreach (withdraw_offsets[distance]) begin
      $display("store %0d cycles from the end of our frame: %0d exchanges", distance, withdraw_offsets[distance]);
    end
    $display("%0d of %0d exchanges stored the frame in the cycle before our frame ended", withdraw_hits, exchange);
    if (withdraw_hits < 5) begin
      fail($sformatf("only %0d exchanges stored the frame in the cycle before our frame ended, at least 5 needed",
                     withdraw_hits));
    end
    for (int distance = -6; distance <= 6; distance++) begin
      if (!withdraw_offsets.exists(distance)) begin
        fail($sformatf("no exchange stored the frame %0d cycles from the end of our frame", distance));
      end
    end
  endtask

  // INIT ANSWER SPACING
  // An INIT word with partner seen set is answered two cycles after it
  // arrives while our transmitter is idle, or at the end of the frame in
  // progress while it is busy. A second one follows, so that over the trials
  // it arrives before, in and after the cycle in which the answer is taken.
  // Each pair gets exactly one answer. The idle trials step the second word
  // by `gap` cycles on the lanes, the busy ones aim it `offset` cycles from
  // the end of our frame.
  int answer_offsets[int];              // trials by second arrival less answer cycle
  int answer_span = 64;                 // our header load to the answer take
  int answer_latency = 6;               // row pushed to its arrival

  task automatic answer_take_trial(int trial, bit busy, int step, int phase);
    string name;
    int    arrivals_first;
    int    answers_first;
    int    arrivals;
    int    answers;
    int    headers;
    int    header;
    int    second_row;
    int    offset;
    int    waited;
    row_t  init_row;

    name = busy ? $sformatf("trial %0d, second INIT word aimed %0d cycles from the end of our frame", trial, step)
                : $sformatf("trial %0d, second INIT word %0d cycles after the first", trial, step);
    cases_run++;

    // The gap reopens 1,024 rows after the last answer.
    waited = 0;
    while (answer_rows.size() > 0 && loads - answer_rows[$] < 1100 && waited < 20000) begin
      tick();
      waited++;
    end
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP", name));
      return;
    end
    header = -1;
    if (busy) begin
      partner_control();
      queue_cam_packet(0, 3 * 272);
      headers = header_loads;
      waited = 0;
      while (header_loads == headers && waited < 1000) begin
        tick();
        waited++;
      end
      if (header_loads == headers) begin
        fail($sformatf("%s: none of our frames started", name));
        return;
      end
      header = last_header_load;
    end
    tick(phase);

    answer_trial   = trial;
    arrivals_first = init_arrivals.size();
    answers_first  = answer_loads.size();
    init_row = make_row(partner_word(1'b1, 1'b0, 1'b1, 1'b0), 8'h01, FILLER, 8'h01);
    push_row(init_row);
    if (busy) begin
      while (cycle < header + answer_span + step - answer_latency) begin
        tick();
      end
    end
    else begin
      tick(step);
    end
    second_row = cycle;
    push_row(init_row);
    tick(busy ? 400 : 200);
    arrivals = init_arrivals.size() - arrivals_first;
    answers  = answer_loads.size() - answers_first;
    if (link_state != UP) begin
      fail($sformatf("%s: link left UP", name));
    end
    if (arrivals != 2) begin
      fail($sformatf("%s: %0d INIT words arrived, 2 sent", name, arrivals));
      return;
    end
    if (answers == 0) begin
      fail($sformatf("%s: no answer to the INIT word at cycle %0d", name, init_arrivals[arrivals_first]));
      return;
    end
    offset = init_arrivals[arrivals_first + 1] - answer_loads[answers_first];
    $display("%s: INIT words at cycles %0d and %0d, answer taken at %0d, %0d answers",
             name, init_arrivals[arrivals_first], init_arrivals[arrivals_first + 1], answer_loads[answers_first], answers);
    if (answer_offsets.exists(offset)) begin
      answer_offsets[offset]++;
    end
    else begin
      answer_offsets[offset] = 1;
    end
    if (answers != 1) begin
      fail($sformatf("%s: %0d answers taken, at cycles %0d and %0d, for INIT words at cycles %0d and %0d",
                     name, answers, answer_loads[answers_first], answer_loads[answers_first + 1],
                     init_arrivals[arrivals_first], init_arrivals[arrivals_first + 1]));
    end
    if (busy) begin
      answer_span    = answer_loads[answers_first] - header;
      answer_latency = init_arrivals[arrivals_first + 1] - second_row;
    end
  endtask

  task automatic test_answer_take();
    int trial;
    power_up();
    trial = 0;
    answer_watch = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      for (int gap = 0; gap <= 4; gap++) begin
        answer_take_trial(trial, 1'b0, gap, phase);
        trial++;
      end
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        answer_take_trial(trial, 1'b1, offset, 0);
        trial++;
      end
    end
    answer_watch = 1'b0;

    foreach (answer_offsets[offset]) begin
      $display("second INIT word %0d cycles from the answer take: %0d trials", offset, answer_offsets[offset]);
    end
    $display("%0d of %0d trials had the second INIT word arrive in the cycle in which the answer was taken",
             answer_offsets.exists(0) ? answer_offsets[0] : 0, trial);
    for (int offset = -1; offset <= 1; offset++) begin
      if (!answer_offsets.exists(offset)) begin
        fail($sformatf("no trial had the second INIT word arrive %0d cycles from the answer take", offset));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frame_end";
    end
    tick();
    case (test_name)
      "frame_end":      test_frame_end();
      "nak_exit":       test_nak_exit();
      "restart_fields": test_restart_fields();
      "nak_phy_reset":  test_nak_phy_reset();
      "nak_in_lanes":   test_nak_in_lanes();
      "nak_withdraw":   test_nak_withdraw();
      "answer_take":    test_answer_take();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    tick(20);
    $display("%0d cases, %0d errors", cases_run, errors);
    if (errors == 0) begin
      $display("PASS tb_llb_link_core %s", test_name);
    end
    else begin
      $display("FAIL tb_llb_link_core %s: %0d errors", test_name, errors);
      $fatal(1, "FAIL tb_llb_link_core %s", test_name);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_llb_link_core %s: time-out", test_name);
    $fatal(1, "time-out");
  end

endmodule
