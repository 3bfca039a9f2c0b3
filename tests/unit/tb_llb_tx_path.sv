// Unit test of the transmit path against a behavioural link partner, case chosen by +test=NAME.
module tb_llb_tx_path;

  localparam logic [1:0] DOWN  = 2'd0;
  localparam logic [1:0] TRAIN = 2'd1;
  localparam logic [1:0] INIT  = 2'd2;
  localparam logic [1:0] UP    = 2'd3;

  // 2,304 filler rows of the quiet period at one row every four cycles
  localparam int QUIET_CYCLES = 2304 * 4 + 200;

  // CLOCK AND RESET
  // The lane reset is the core reset or a PHY reset, as the bridge brings
  // both to the core side of the lane FIFOs.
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

  // DEVICE UNDER TEST
  logic             cam_valid = 1'b0;
  logic             cam_ready;
  logic [63:0]      cam_data = '0;
  logic [7:0]       cam_keep = '0;
  logic             cam_last = 1'b0;
  logic             cam_tc = 1'b0;
  logic             rx_locked = 1'b0;
  logic             rx_lock_lost = 1'b0;
  logic             ctl_valid = 1'b0;
  logic             ctl_is_init = 1'b0;
  logic [63:0]      ctl_word = '0;
  logic [1:0][4:0]  rx_expected_seq = '0;
  logic [1:0]       rx_nak_request = '0;
  logic [1:0]       rx_nak_rearm;
  logic [1:0]       rx_duplicate = '0;
  logic [1:0][10:0] rx_credit_limit = {11'd512, 11'd512};
  logic             cfg_link_enable = 1'b0;
  logic [15:0]      cfg_replay_timeout = 16'd0;
  logic [1:0]       link_state;
  logic             link_up;
  logic             partner_restart;
  logic             stat_nak_sent;
  logic [1:0]       stat_replay;
  logic             stat_restart;
  logic             row_valid;
  logic             row_ready;
  logic [127:0]     row_data;
  logic [15:0]      row_ctrl;
  logic [1:0]       row_fill;
  logic [2:0]       lane_address;
  logic [3:0]       lane_read_gray;

  // The lane FIFO ports are connected by name (.*), so that the first
  // repair, which lacks them, still builds as the bad input of nak_lane_reset.
  llb_tx_path dut (
    .clk                (clk),
    .reset              (reset),
    .lane_reset         (lane_reset),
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
    .rx_nak_rearm       (rx_nak_rearm),
    .rx_duplicate       (rx_duplicate),
    .rx_credit_limit    (rx_credit_limit),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_replay_timeout (cfg_replay_timeout),
    .link_state         (link_state),
    .link_up            (link_up),
    .partner_restart    (partner_restart),
    .stat_nak_sent      (stat_nak_sent),
    .stat_replay        (stat_replay),
    .stat_restart       (stat_restart),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_data           (row_data),
    .row_ctrl           (row_ctrl),
    .row_fill           (row_fill),
    .*
  );

  int errors = 0;

  // Errors are counted and reported at the end, so that one run shows all.
  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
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

  function automatic logic [15:0] word_crc(logic [15:0] crc, logic [63:0] word, int first, int count);
    for (int index = first; index < first + count; index++) begin
      crc = crc_byte(crc, word[8*index +: 8]);
    end
    return crc;
  endfunction

  // Control or INIT word of the partner, CRC over bytes 1 to 5.
  function automatic logic [63:0] link_word(bit init, logic [1:0][4:0] expected, logic [1:0] nak,
                                            logic [1:0][10:0] limit, bit restart, bit seen,
                                            bit restart_seen);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = init ? 8'h7C : 8'h5C;
    word[12:8]  = expected[0];
    word[13]    = nak[0];
    word[24:14] = limit[0];
    word[29:25] = expected[1];
    word[30]    = nak[1];
    word[41:31] = limit[1];
    word[42]    = restart;
    word[43]    = seen;
    word[44]    = restart_seen;
    word[63:48] = word_crc(16'hFFFF, word, 1, 5);
    return word;
  endfunction

  // LANE SINK
  // READY_LANES models the lane FIFOs: eight rows, one read every 3.77 core
  // cycles, and full while the core side has not yet seen the read of the
  // oldest of eight rows. In the other modes the PHY side reads a row as
  // soon as one is there, at most one every two cycles, so the FIFO never
  // fills.
  typedef enum {READY_ALWAYS, READY_LANES, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int          lane_level = 0;
  int          lane_phase = 0;
  bit          random_ready = 1'b1;

  // As the lane gearbox, ready drops for one cycle after every row taken.
  // The FIFOs' full flag is registered and set in reset, so a row can still
  // be taken in the first cycle of a lane reset, and is then lost.
  bit row_taken = 1'b0;
  bit lane_full = 1'b0;

  always_comb begin
    case (ready_mode)
      READY_ALWAYS: row_ready = ~row_taken & ~lane_full;
      READY_LANES:  row_ready = ~row_taken & ~lane_full & (lane_level < 8);
      default:      row_ready = ~row_taken & ~lane_full & random_ready;
    endcase
  end

  // LANE FIFO 0
  // The core side sees the entry of the next write and the PHY side's read
  // pointer in Gray code through two flops. About half of the reads, by the
  // phase of the PHY clock, reach the first flop one cycle late, so the core
  // side sees a read two or three cycles after it. Both are 0 while the
  // lanes are in reset.
  logic [1:0]  lane_rows[$];            // NAKs of the rows handed over, not yet read
  logic [1:0]  rows_unseen[$];          // and of those read, not yet seen by the core side
  int          lane_writes = 0;
  int          lane_reads = 0;
  bit          read_before = 1'b0;      // a read in the last cycle
  bit          read_late = 1'b0;
  bit          lane_reset_before = 1'b0;
  logic [3:0]  read_gray_phy = '0;
  logic [3:0]  read_gray_first = '0;
  logic [3:0]  read_gray_second = '0;
  logic [3:0]  read_gray_sampled = '0;  // as the scheduler sampled it last

  assign lane_address   = lane_reset ? 3'd0 : 3'(lane_writes);
  assign lane_read_gray = lane_reset ? 4'd0 : read_gray_second;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] row_nak_bits(logic [127:0] data, logic [15:0] ctrl, logic [1:0] fill);
    logic [1:0] naks;
    naks = '0;
    for (int half = 0; half < 2; half++) begin
      if (!fill[half] && ctrl[8*half] && data[64*half +: 8] == 8'h5C) begin
        naks = naks | {data[64*half + 30], data[64*half + 13]};
      end
    end
    return naks;
  endfunction

  // NAK REFERENCE
  // A NAK counts once the core side has seen its row read: NAKS_SENT follows
  // within four cycles, and comes for no other row. A NAK whose row is still
  // in the FIFO when the lanes enter reset is dropped and its class re-armed
  // within four cycles. One whose row was read but not yet seen may count.
  int stat_due[$];                      // last cycle for each count owed
  int stat_optional[$];
  int rearm_due[2][$];
  int nak_row_written = -1;             // newest row with a NAK
  int nak_row_read = -1;
  int lane_reset_cycle = -1;

  always @(posedge clk) begin
    bit         drain;
    bit         read;
    int         phase;
    logic [1:0] naks;

    drain = lane_phase + 100 >= 377;
    phase = drain ? lane_phase + 100 - 377 : lane_phase + 100;
    lane_phase        <= phase;
    random_ready      <= ($urandom_range(0, 2) != 0);
    row_taken         <= ~lane_reset & row_valid & row_ready;
    lane_full         <= lane_reset;
    lane_reset_before <= lane_reset;

    // counts and re-arms owed
    if (reset) begin
      stat_due.delete();
      stat_optional.delete();
      rearm_due[0].delete();
      rearm_due[1].delete();
    end
    else begin
      if (stat_nak_sent === 1'b1) begin
        if (stat_due.size() > 0) begin
          void'(stat_due.pop_front());
        end
        else if (stat_optional.size() > 0) begin
          void'(stat_optional.pop_front());
        end
        else begin
          fail("NAKS_SENT event without a NAK row seen read out of the lane FIFOs");
        end
      end
      if (stat_due.size() > 0 && stat_due[0] < cycle) begin
        fail("NAK row seen read out of the lane FIFOs without a NAKS_SENT event");
        void'(stat_due.pop_front());
      end
      while (stat_optional.size() > 0 && stat_optional[0] < cycle) begin
        void'(stat_optional.pop_front());
      end
      for (int index = 0; index < 2; index++) begin
        if (rx_nak_rearm[index] === 1'b1) begin
          rearm_due[index].delete();
        end
        else if (rearm_due[index].size() > 0 && rearm_due[index][0] < cycle) begin
          fail($sformatf("class %0d not re-armed for a NAK dropped in the lane reset", index));
          rearm_due[index].delete();
        end
      end
    end

    if (lane_reset) begin
      if (!reset && !lane_reset_before) begin
        lane_reset_cycle = cycle;
        if (row_valid && row_ready) begin
          lane_rows.push_back(row_nak_bits(row_data, row_ctrl, row_fill));
        end
        foreach (lane_rows[index]) begin
          for (int class_index = 0; class_index < 2; class_index++) begin
            if (lane_rows[index][class_index]) begin
              rearm_due[class_index].push_back(cycle + 4);
            end
          end
        end
        foreach (rows_unseen[index]) begin
          if (rows_unseen[index] != 2'b00) begin
            stat_optional.push_back(cycle + 4);
          end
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
        if (naks != 2'b00) begin
          stat_due.push_back(cycle + 4);
        end
      end
      read_gray_sampled <= lane_read_gray;
      read_gray_second  <= read_gray_first;
      if (!(read_before && read_late)) begin
        read_gray_first <= read_gray_phy;
      end

      // PHY side read
      read = lane_rows.size() > 0 && ((ready_mode == READY_LANES) ? drain : !read_before);
      if (read) begin
        naks = lane_rows.pop_front();
        rows_unseen.push_back(naks);
        if (naks != 2'b00) begin
          nak_row_read = cycle;
        end
        lane_reads    <= lane_reads + 1;
        read_gray_phy <= to_gray(4'(lane_reads + 1));
        read_late     <= phase < 50;
      end
      read_before <= read;

      // hand-off
      if (row_valid && row_ready) begin
        naks = row_nak_bits(row_data, row_ctrl, row_fill);
        lane_rows.push_back(naks);
        if (naks != 2'b00) begin
          nak_row_written = cycle;
          nak_row_read    = -1;
        end
        lane_writes <= lane_writes + 1;
      end
      lane_level <= lane_rows.size() + rows_unseen.size();
    end
  end

  // ROW LOG
  int rows_sent = 0;
  int parse_header_cycle = 0;
  int marker_rows[$];           // row numbers of markers
  int control_rows[$];          // row numbers of control words
  int control_cycles[$];
  logic [63:0] control_words[$];
  int init_rows[$];
  logic [63:0] init_words[$];
  int filler_rows = 0;
  int payload_words_sent = 0;
  int link_words_sent = 0;

  typedef struct {
    int  cycle;
    int  header_cycle;          // cycle whose edge wrote the header into the lane FIFOs
    int  row;
    int  class_index;
    int  seq;
    bit  first_time;
  } frame_event_t;

  frame_event_t frame_log[$];

  // PARTNER RECEIVER
  // The partner takes a frame whose sequence equals its expected one and
  // compares the payload with the bytes that the camera port accepted.
  typedef struct {
    byte value;
    bit  last;
    bit  first;                 // first byte of its packet
    int  cycle;                 // cycle in which the camera port took the word
  } stream_byte_t;

  stream_byte_t     expected_stream[2][$];
  bit               stream_open[2] = '{1'b0, 1'b0};
  int               partner_expected[2] = '{0, 0};
  int               partner_drained[2] = '{0, 0};
  int               partner_drop[2] = '{0, 0};     // next in-sequence frames lost
  bit               partner_nak_due[2] = '{1'b0, 1'b0};
  int               frames_delivered[2] = '{0, 0};
  int               bytes_delivered[2] = '{0, 0};
  int               high_seq[2] = '{0, 0};         // next sequence never seen
  int               cost_sent[2] = '{0, 0};        // words of new frames
  int               limit_given[2] = '{512, 512};  // cumulative limit told to the transmitter
  int               ack_given[2] = '{0, 0};
  bit               auto_drain = 1'b1;
  byte              frame_store[2][32][$];
  bit               partner_listening = 1'b1;      // partner is UP and takes frames
  bit               credit_check = 1'b1;
  bit               resync[2] = '{1'b0, 1'b0};     // first packet after a restart not yet found
  int               restart_cycle = 0;

  // SEND ORDER MODEL
  // The next frame of a class is the one after the last frame started,
  // unless an acknowledgement passed it or a NAK, a timeout or reaching UP
  // rewound it to the oldest unacknowledged frame. Events act on frames
  // started after the cycle in which ctl_valid carried them.
  typedef struct {
    int cycle;
    int ack;          // -1: the acknowledgement in force
    bit rewind;
  } send_event_t;

  send_event_t send_events[2][$];
  int          start_cycles[2][$];
  int          send_next[2] = '{0, 0};
  int          send_oldest[2] = '{0, 0};
  bit          order_check = 1'b1;

  task automatic check_order(int class_index, int seq);
    int started;
    if (start_cycles[class_index].size() == 0) begin
      fail($sformatf("class %0d frame %0d arrived without a frame start", class_index, seq));
      return;
    end
    started = start_cycles[class_index].pop_front();
    while (send_events[class_index].size() > 0 && send_events[class_index][0].cycle < started) begin
      send_event_t event_now;
      int          outstanding;
      event_now = send_events[class_index].pop_front();
      outstanding = (high_seq[class_index] - send_oldest[class_index] + 32) % 32;
      if (event_now.ack >= 0 && (event_now.ack - send_oldest[class_index] + 32) % 32 <= outstanding) begin
        if ((send_next[class_index] - send_oldest[class_index] + 32) % 32
            < (event_now.ack - send_oldest[class_index] + 32) % 32) begin
          send_next[class_index] = event_now.ack;
        end
        send_oldest[class_index] = event_now.ack;
      end
      if (event_now.rewind) begin
        send_next[class_index] = send_oldest[class_index];
      end
    end
    if (order_check && seq != send_next[class_index]) begin
      fail($sformatf("class %0d sent frame %0d, expected %0d", class_index, seq, send_next[class_index]));
    end
    send_next[class_index] = (seq + 1) % 32;
  endtask

  // FRAME STARTS
  // A frame has started leaving once the row output takes its header. Outside
  // UP, and while the lanes are in reset, every start whose header has not
  // left is dropped, because that frame stays in its window and goes again
  // after the rewind on reaching UP. No header may leave outside UP. A header
  // taken outside UP is counted before the drop, so that its frame is still
  // followed after the error.
  int starts_waiting[2] = '{0, 0};      // newest starts whose header has not left

  always @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!reset && dut.frame_start[index]) begin
        start_cycles[index].push_back(cycle);
        starts_waiting[index]++;
      end
    end

    if (!reset && row_valid && row_ready) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] word;
        int          class_index;
        word = row_data[64*half +: 64];
        if (!row_fill[half] && row_ctrl[8*half] && word[7:0] == 8'hFB) begin
          class_index = int'(word[13]);
          if (link_state != UP) begin
            fail($sformatf("header of class %0d frame %0d left in link state %0d", class_index,
                           word[12:8], link_state));
          end
          if (starts_waiting[class_index] == 0) begin
            fail($sformatf("header of class %0d frame %0d left without a frame start", class_index,
                           word[12:8]));
          end
          else begin
            starts_waiting[class_index]--;
          end
        end
      end
    end

    if (reset || dut.lane_reset || link_state != UP) begin
      for (int index = 0; index < 2; index++) begin
        repeat (starts_waiting[index]) begin
          void'(start_cycles[index].pop_back());
        end
        starts_waiting[index] = 0;
      end
    end
  end

  // After a restart the camera bytes up to the first packet that reaches
  // the partner are dropped. Every dropped packet must have started before
  // the restart, and the packet found must start where the frame does.
  task automatic resync_stream(int class_index, byte payload[$]);
    int position;
    int length;
    position = -1;
    length = (payload.size() < 8) ? payload.size() : 8;
    for (int index = 0; index < expected_stream[class_index].size() && position < 0; index++) begin
      if (expected_stream[class_index][index].first) begin
        bit same;
        same = 1'b1;
        for (int offset = 0; offset < length; offset++) begin
          if (index + offset >= expected_stream[class_index].size()
              || expected_stream[class_index][index + offset].value !== payload[offset]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          position = index;
        end
      end
    end
    if (position < 0) begin
      fail($sformatf("class %0d: first packet after the restart is no camera packet", class_index));
      return;
    end
    for (int index = 0; index < position; index++) begin
      if (expected_stream[class_index][0].first && expected_stream[class_index][0].cycle > restart_cycle + 1) begin
        fail($sformatf("class %0d: packet started in cycle %0d, after the restart, was dropped",
                       class_index, expected_stream[class_index][0].cycle));
      end
      void'(expected_stream[class_index].pop_front());
    end
    $display("class %0d: %0d camera bytes dropped by the restart", class_index, position);
    resync[class_index] = 1'b0;
  endtask

  task automatic deliver(int class_index, int seq, bit sop, bit eop, byte payload[$]);
    if (resync[class_index]) begin
      if (!sop) begin
        fail($sformatf("class %0d: first frame %0d after the restart lacks start of packet", class_index, seq));
      end
      resync_stream(class_index, payload);
    end
    if (sop == stream_open[class_index]) begin
      fail($sformatf("class %0d seq %0d: start of packet %0d with packet open %0d",
                     class_index, seq, sop, stream_open[class_index]));
    end
    foreach (payload[index]) begin
      if (expected_stream[class_index].size() == 0) begin
        fail($sformatf("class %0d seq %0d: payload byte %0d not sent by the camera", class_index, seq, index));
        break;
      end
      if (payload[index] !== expected_stream[class_index][0].value) begin
        fail($sformatf("class %0d seq %0d: byte %0d is %h, expected %h", class_index, seq, index,
                       payload[index], expected_stream[class_index][0].value));
      end
      if (expected_stream[class_index][0].last != (eop && index == payload.size() - 1)) begin
        fail($sformatf("class %0d seq %0d: packet end at byte %0d does not match", class_index, seq, index));
      end
      void'(expected_stream[class_index].pop_front());
    end
    if (!eop && payload.size() != 272) begin
      fail($sformatf("class %0d seq %0d: frame inside a packet holds %0d bytes", class_index, seq, payload.size()));
    end
    stream_open[class_index] = !eop;
    frames_delivered[class_index]++;
    bytes_delivered[class_index] += payload.size();
    if (auto_drain) begin
      partner_drained[class_index] += (payload.size() + 7) / 8 + 1;
    end
  endtask

  task automatic partner_frame(int class_index, int seq, bit sop, bit eop, byte payload[$]);
    int  ahead;
    int  words;
    bit  first_time;
    words = (payload.size() + 7) / 8;
    if (!partner_listening) begin
      if (start_cycles[class_index].size() > 0) begin
        void'(start_cycles[class_index].pop_front());
      end
      frame_log.push_back('{cycle: cycle, header_cycle: parse_header_cycle, row: rows_sent,
                            class_index: class_index, seq: seq, first_time: 1'b0});
      return;
    end
    check_order(class_index, seq);
    ahead = (seq - high_seq[class_index] + 32) % 32;
    first_time = ahead == 0;
    if (ahead != 0 && ahead < 16) begin
      fail($sformatf("class %0d: new frame %0d skips ahead of %0d", class_index, seq, high_seq[class_index]));
    end
    if (first_time) begin
      high_seq[class_index] = (seq + 1) % 32;
      cost_sent[class_index] += words + 1;
      if (credit_check && cost_sent[class_index] > limit_given[class_index]) begin
        fail($sformatf("class %0d: new frame %0d needs credits to %0d, limit %0d", class_index, seq,
                       cost_sent[class_index], limit_given[class_index]));
      end
      if ((seq - ack_given[class_index] + 32) % 32 >= 16) begin
        fail($sformatf("class %0d: frame %0d outside the window from %0d", class_index, seq, ack_given[class_index]));
      end
      frame_store[class_index][seq] = payload;
    end
    else if (frame_store[class_index][seq] != payload) begin
      fail($sformatf("class %0d: replay of frame %0d differs from its first transmission", class_index, seq));
    end
    frame_log.push_back('{cycle: cycle, header_cycle: parse_header_cycle, row: rows_sent,
                          class_index: class_index, seq: seq, first_time: first_time});

    if (seq == partner_expected[class_index]) begin
      if (partner_drop[class_index] > 0) begin
        partner_drop[class_index]--;
        partner_nak_due[class_index] = 1'b1;
      end
      else begin
        deliver(class_index, seq, sop, eop, payload);
        partner_expected[class_index] = (partner_expected[class_index] + 1) % 32;
      end
    end
  endtask

  // FRAME PARSER
  bit          parse_in_frame = 1'b0;
  logic [63:0] parse_words[$];

  task automatic check_frame();
    logic [63:0] header;
    logic [63:0] trailer;
    logic [15:0] crc;
    int          count;
    int          words;
    byte         payload[$];
    header  = parse_words[0];
    trailer = parse_words[$];
    words   = parse_words.size() - 2;
    count   = int'(trailer[16:8]);
    if (words < 1 || words > 34) begin
      fail($sformatf("frame of %0d payload words", words));
      return;
    end
    if (header[63:15] != '0 || trailer[47:18] != '0) begin
      fail($sformatf("unused frame bits set: header %h trailer %h", header, trailer));
    end
    if ((count + 7) / 8 != words) begin
      fail($sformatf("byte count %0d with %0d payload words", count, words));
      return;
    end
    crc = word_crc(16'hFFFF, header, 1, 7);
    for (int index = 0; index < count; index++) begin
      payload.push_back(byte'(parse_words[1 + index / 8][8*(index % 8) +: 8]));
    end
    foreach (payload[index]) begin
      crc = crc_byte(crc, payload[index]);
    end
    for (int index = count; index < 8 * words; index++) begin
      if (parse_words[1 + index / 8][8*(index % 8) +: 8] != 8'h00) begin
        fail("byte past the byte count is not zero");
      end
    end
    crc = word_crc(crc, trailer, 1, 5);
    if (crc !== trailer[63:48]) begin
      fail($sformatf("frame CRC %h, expected %h", trailer[63:48], crc));
      return;
    end
    partner_frame(int'(header[13]), int'(header[12:8]), header[14], trailer[17], payload);
  endtask

  task automatic take_row();
    int links_in_row;
    rows_sent++;
    if (row_ctrl == 16'hFFFF) begin
      if (row_data != {16{8'hBC}} || row_fill != 2'b00) begin
        fail("row with every flag set is not a marker row");
      end
      if (parse_in_frame) begin
        fail("marker row inside a frame");
      end
      marker_rows.push_back(rows_sent);
      return;
    end
    if ((row_ctrl & 16'hFEFE) != '0) begin
      fail($sformatf("flag on a byte other than byte 0: %h", row_ctrl));
    end
    links_in_row = 0;
    for (int half = 0; half < 2; half++) begin
      logic [63:0] word;
      word = row_data[64*half +: 64];
      if (row_fill[half]) begin
        if (parse_in_frame) begin
          fail("filler inside a frame");
        end
        if (half == 0 && row_fill == 2'b11) begin
          filler_rows++;
        end
        continue;
      end
      if (!row_ctrl[8*half]) begin
        if (!parse_in_frame) begin
          fail($sformatf("payload word outside a frame: %h", word));
        end
        else begin
          parse_words.push_back(word);
          payload_words_sent++;
        end
        continue;
      end
      case (word[7:0])
        8'hFB: begin
          if (parse_in_frame) begin
            fail("header inside a frame");
          end
          if (half != 0) begin
            fail("frame starts in word 1");
          end
          parse_in_frame = 1'b1;
          parse_header_cycle = cycle;
          parse_words.delete();
          parse_words.push_back(word);
        end
        8'hFD: begin
          if (!parse_in_frame) begin
            fail("trailer outside a frame");
          end
          else begin
            parse_words.push_back(word);
            parse_in_frame = 1'b0;
            check_frame();
          end
        end
        8'h5C, 8'h7C: begin
          if (parse_in_frame) begin
            fail("control word inside a frame");
          end
          if (word[63:48] !== word_crc(16'hFFFF, word, 1, 5)) begin
            fail("control word CRC");
          end
          if (word[47:45] != '0 || (word[7:0] == 8'h5C && word[44:42] != '0)) begin
            fail($sformatf("unused control word bits set: %h", word));
          end
          links_in_row++;
          link_words_sent++;
          if (word[7:0] == 8'h5C) begin
            control_rows.push_back(rows_sent);
            control_cycles.push_back(cycle);
            control_words.push_back(word);
          end
          else begin
            init_rows.push_back(rows_sent);
            init_words.push_back(word);
          end
        end
        default: begin
          fail($sformatf("unknown control symbol %h", word[7:0]));
        end
      endcase
    end
    if (links_in_row > 1) begin
      fail("two control words in one row");
    end
  endtask

  always @(posedge clk) begin
    if (!reset && row_valid && row_ready) begin
      take_row();
    end
  end

  // CAMERA DRIVER
  typedef struct {
    logic        tc;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } camera_word_t;

  camera_word_t camera_queue[$];
  int           camera_gap = 0;          // percent of cycles without a word
  int           camera_discard = 0;      // packets whose accepted words the transmitter drops
  int           camera_accepted = 0;
  bit           camera_open = 1'b0;      // a packet has started on the port and not ended

  task automatic queue_packet(int class_index, int words);
    for (int index = 0; index < words; index++) begin
      camera_word_t word;
      word.tc   = 1'(class_index);
      word.data = {$urandom, $urandom};
      word.keep = 8'($urandom);
      word.last = index == words - 1;
      camera_queue.push_back(word);
    end
  endtask

  function automatic int keep_bytes(logic [7:0] keep);
    int count;
    count = 8;
    if (keep != 8'h00) begin
      for (int index = 0; index < 8; index++) begin
        if (keep[index]) begin
          count = index + 1;
        end
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      cam_valid <= 1'b0;
    end
    else begin
      bit moved;
      moved = cam_valid && cam_ready;
      if (moved) begin
        camera_word_t word;
        int           bytes;
        word = camera_queue.pop_front();
        camera_accepted++;
        bytes = word.last ? keep_bytes(word.keep) : 8;
        if (camera_discard > 0) begin
          if (word.last) begin
            camera_discard--;
          end
        end
        else begin
          for (int index = 0; index < bytes; index++) begin
            expected_stream[word.tc].push_back('{value: byte'(word.data[8*index +: 8]),
                                                 last: word.last && index == bytes - 1,
                                                 first: !camera_open && index == 0, cycle: cycle});
          end
        end
        camera_open = !word.last;
      end
      if (cam_valid && !moved) begin
        cam_valid <= 1'b1;
      end
      else if (camera_queue.size() > 0 && $urandom_range(0, 99) >= camera_gap) begin
        cam_valid <= 1'b1;
        cam_tc    <= camera_queue[0].tc;
        cam_data  <= camera_queue[0].data;
        cam_keep  <= camera_queue[0].keep;
        cam_last  <= camera_queue[0].last;
      end
      else begin
        cam_valid <= 1'b0;
      end
    end
  end

  // PARTNER CONTROL WORDS
  // Every word is a one-cycle pulse of ctl_valid, as the receive path gives it.
  typedef struct {
    logic [63:0] word;
    bit          init;
  } link_pulse_t;

  link_pulse_t pulse_queue[$];
  int          pulse_cycles[$];
  bit          auto_control = 1'b0;
  int          auto_period = 64;

  always @(posedge clk) begin
    if (ctl_valid) begin
      ctl_valid <= 1'b0;
    end
    else if (pulse_queue.size() > 0) begin
      link_pulse_t pulse;
      pulse = pulse_queue.pop_front();
      ctl_valid   <= 1'b1;
      ctl_is_init <= pulse.init;
      ctl_word    <= pulse.word;
      pulse_cycles.push_back(cycle + 1);
      for (int index = 0; index < 2; index++) begin
        send_events[index].push_back('{cycle: cycle + 1, ack: int'(pulse.word[17*index+8 +: 5]),
                                       rewind: pulse.init ? link_state != UP : pulse.word[17*index+13]});
      end
    end
  end

  // Timeout replays rewind as a NAK does, from the cycle before the count.
  always @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!reset && stat_replay[index]) begin
        send_events[index].push_back('{cycle: cycle - 1, ack: -1, rewind: 1'b1});
      end
    end
  end

  function automatic logic [1:0][10:0] partner_limits();
    logic [1:0][10:0] limits;
    for (int index = 0; index < 2; index++) begin
      limits[index] = 11'((512 + partner_drained[index]) % 2048);
    end
    return limits;
  endfunction

  function automatic logic [1:0][4:0] partner_acks();
    logic [1:0][4:0] acks;
    for (int index = 0; index < 2; index++) begin
      acks[index] = 5'(partner_expected[index]);
    end
    return acks;
  endfunction

  task automatic send_control(logic [1:0] nak);
    link_pulse_t pulse;
    pulse.word = link_word(1'b0, partner_acks(), nak, partner_limits(), 1'b0, 1'b0, 1'b0);
    pulse.init = 1'b0;
    pulse_queue.push_back(pulse);
    for (int index = 0; index < 2; index++) begin
      limit_given[index] = 512 + partner_drained[index];
      ack_given[index]   = partner_expected[index];
    end
  endtask

  task automatic send_init(bit restart, bit seen, bit restart_seen = 1'b0);
    link_pulse_t pulse;
    pulse.word = link_word(1'b1, partner_acks(), 2'b00, partner_limits(), restart, seen, restart_seen);
    pulse.init = 1'b1;
    pulse_queue.push_back(pulse);
  endtask

  // A word with every field given, for stale or unusual partner states.
  task automatic send_raw(bit init, logic [1:0][4:0] acks, logic [1:0] nak, logic [1:0][10:0] limits,
                          bit restart = 1'b0, bit seen = 1'b0, bit restart_seen = 1'b0);
    link_pulse_t pulse;
    pulse.word = link_word(init, acks, nak, limits, restart, seen, restart_seen);
    pulse.init = init;
    pulse_queue.push_back(pulse);
  endtask

  // The partner answers at most every auto_period cycles, when its
  // acknowledgement or limit moved or a NAK is due.
  initial begin
    int          last_expected[2];
    int          last_drained[2];
    forever begin
      repeat (auto_period) @(posedge clk);
      if (auto_control && link_state == UP) begin
        logic [1:0] nak;
        nak = {partner_nak_due[1], partner_nak_due[0]};
        if (nak != 2'b00 || last_expected != partner_expected || last_drained != partner_drained) begin
          send_control(nak);
          partner_nak_due = '{1'b0, 1'b0};
          last_expected   = partner_expected;
          last_drained    = partner_drained;
        end
      end
    end
  end

  // HELPERS
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_state(logic [1:0] state, int limit);
    int start;
    start = cycle;
    while (link_state != state) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("link state %0d not reached in %0d cycles", state, limit));
        return;
      end
    end
  endtask

  // EVENT COUNTS
  int restarts = 0;
  int replays_counted = 0;
  int naks_counted = 0;
  int rearms_counted[2] = '{0, 0};

  always @(posedge clk) begin
    if (!reset) begin
      restarts          += int'(stat_restart);
      replays_counted   += int'(stat_replay[0]) + int'(stat_replay[1]);
      naks_counted      += int'(stat_nak_sent);
      rearms_counted[0] += int'(rx_nak_rearm[0]);
      rearms_counted[1] += int'(rx_nak_rearm[1]);
      if (partner_restart) begin
        restart_cycle = cycle;
      end
    end
  end

  // SLOT MONITOR
  // A macro write into a slot fails while any row of that slot is still to
  // be read: the frame is starting, being addressed, or its address is in
  // the read or relay register.
  int slot_reads[2][16][$];        // cycles of the macro reads
  int slot_writes[2][16][$];       // cycles of the macro writes, for the cases that ask

  always @(posedge clk) begin
    if (!reset) begin
      for (int c = 0; c < 2; c++) begin
        logic [4:0]      write_enable;
        logic [4:0]      relay_enable;
        logic [4:0][6:0] relay_address;
        bit              reading[16];
        if (c == 0) begin
          write_enable  = dut.g_replay[0].u_replay.wr_en;
          relay_enable  = dut.g_replay[0].u_replay.relay_en;
          relay_address = dut.g_replay[0].u_replay.relay_addr;
        end
        else begin
          write_enable  = dut.g_replay[1].u_replay.wr_en;
          relay_enable  = dut.g_replay[1].u_replay.relay_en;
          relay_address = dut.g_replay[1].u_replay.relay_addr;
        end
        foreach (reading[slot]) begin
          reading[slot] = 1'b0;
        end
        if (dut.frame_start[c]) begin
          reading[dut.send_slot[c]] = 1'b1;
        end
        if (dut.issuing[c]) begin
          reading[dut.issue_slot] = 1'b1;
        end
        if (dut.read_valid && dut.read_class == 1'(c)) begin
          reading[dut.read_row[6:3]] = 1'b1;
        end
        for (int bank = 0; bank < 5; bank++) begin
          if (relay_enable[bank]) begin
            reading[relay_address[bank][6:3]] = 1'b1;
            slot_reads[c][relay_address[bank][6:3]].push_back(cycle);
          end
        end
        if (write_enable != '0) begin
          int slot;
          slot = int'(dut.write_address[6:3]);
          slot_writes[c][slot].push_back(cycle);
          if (reading[slot]) begin
            fail($sformatf("class %0d slot %0d written while its frame is read", c, slot));
          end
        end
      end
    end
  end

  // PARTNER RESTART
  // The partner's core reset, seen by our end: its sequence, credits and
  // stream restart, and frames reach it again only when our end is UP.
  task automatic partner_reset_model();
    partner_listening = 1'b0;
    for (int index = 0; index < 2; index++) begin
      partner_expected[index] = 0;
      partner_drained[index]  = 0;
      partner_drop[index]     = 0;
      partner_nak_due[index]  = 1'b0;
      high_seq[index]         = 0;
      cost_sent[index]        = 0;
      limit_given[index]      = 512;
      ack_given[index]        = 0;
      send_next[index]        = 0;
      send_oldest[index]      = 0;
      stream_open[index]      = 1'b0;
      send_events[index].delete();
      resync[index]           = 1'b1;
    end
  endtask

  task automatic wait_restart(int limit);
    int start;
    int count_before;
    start  = cycle;
    count_before = restarts;
    while (restarts == count_before) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no partner restart applied in %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_frames(int count, int limit);
    int start;
    start = cycle;
    while (frame_log.size() < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d frames logged of %0d after %0d cycles", frame_log.size(), count, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (camera_queue.size() > 0 || cam_valid || dut.u_cam_in.out_valid
           || dut.u_tx_frame.state != dut.u_tx_frame.IDLE
           || dut.has_replay != 2'b00 || dut.has_new != 2'b00
           || dut.u_tx_mux.issue_active || dut.u_tx_mux.outstanding != '0 || row_valid || parse_in_frame) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("transmitter not idle after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic apply_reset();
    reset = 1'b1;
    clocks(5);
    @(negedge clk);
    reset = 1'b0;
  endtask

  // Enable, lock and complete the INIT exchange with a partner that is
  // itself fresh from reset.
  // Our end is fresh from reset, so its restart flag must be seen by the
  // partner before a word with restart clear can take it to UP.
  task automatic bring_up(bit partner_restarting);
    cfg_link_enable = 1'b1;
    wait_state(TRAIN, QUIET_CYCLES);
    clocks(100);
    rx_locked = 1'b1;
    wait_state(INIT, 20);
    clocks(20);
    send_init(partner_restarting, 1'b0);
    clocks(40);
    send_init(1'b0, 1'b1, 1'b1);
    clocks(40);
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);
  endtask

  task automatic check_stream_empty();
    for (int index = 0; index < 2; index++) begin
      if (expected_stream[index].size() != 0) begin
        fail($sformatf("class %0d: %0d camera bytes never delivered", index, expected_stream[index].size()));
      end
    end
  endtask


  // CASE: FRAMING
  // Packets of 1 to 80 words and longer, both classes, random gaps and
  // random lane readiness; every byte must arrive once, in order.
  task automatic case_framing();
    bring_up(1'b0);
    auto_control = 1'b1;
    auto_period  = 40;
    ready_mode   = READY_RANDOM;
    camera_gap   = 20;
    for (int words = 1; words <= 80; words++) begin
      queue_packet(words % 2, words);
    end
    for (int index = 0; index < 30; index++) begin
      queue_packet($urandom_range(0, 1), $urandom_range(1, 200));
    end
    wait_delivered(200000);
    if (frames_delivered[0] + frames_delivered[1] < 110) begin
      fail("too few frames");
    end
  endtask

  // CASE: THROUGHPUT
  // Lanes at their own rate, a long burst of one class, the partner
  // acknowledging every 32 rows and our own control words going out for
  // a receive stream: payload must fill at least 88.4% of the lanes.
  task automatic case_throughput();
    int start_cycle;
    int start_words;
    int lane_words;
    real share;
    bring_up(1'b0);
    auto_control = 1'b1;
    auto_period  = 120;
    ready_mode   = READY_LANES;
    for (int index = 0; index < 60; index++) begin
      queue_packet(0, 200);
    end
    fork
      begin
        repeat (400) begin
          clocks(68);
          rx_expected_seq[1] = rx_expected_seq[1] + 5'd1;
          rx_credit_limit[1] = rx_credit_limit[1] + 11'd35;
        end
      end
    join_none
    clocks(3000);
    start_cycle = cycle;
    start_words = payload_words_sent;
    clocks(20000);
    lane_words = int'(2.0 * real'(cycle - start_cycle) / 3.77);
    share = real'(payload_words_sent - start_words) / real'(lane_words);
    $display("FIGURE tx_payload_share %0.4f of the lane words (%0d of %0d), %0d control words",
             share, payload_words_sent - start_words, lane_words, control_rows.size());
    if (share < 33000.0 / 37315.0) begin
      fail($sformatf("payload share %0.4f below 0.8844", share));
    end
    wait_delivered(200000);
  endtask

  // CASE: WINDOW
  // Without acknowledgements a class stops after 16 frames and holds the
  // camera port, since packets enter in order. A packet of the other class
  // that came first still goes, and one acknowledgement releases the rest.
  task automatic case_window();
    int blocked;
    bring_up(1'b0);
    for (int index = 0; index < 16; index++) begin
      queue_packet(0, 3);
    end
    queue_packet(1, 40);
    for (int index = 0; index < 6; index++) begin
      queue_packet(0, 3);
    end
    clocks(3000);
    if (high_seq[0] != 16) begin
      fail($sformatf("%0d frames sent with a window of 16", high_seq[0]));
    end
    if (high_seq[1] != 2 || expected_stream[1].size() != 0) begin
      fail("class 1 held up by the full window of class 0");
    end
    blocked = 0;
    for (int index = 0; index < 2000; index++) begin
      @(posedge clk);
      if (cam_valid && !cam_ready) begin
        blocked++;
      end
    end
    if (blocked < 1900) begin
      fail($sformatf("camera port ready in %0d of 2000 cycles with the window full", 2000 - blocked));
    end
    if (high_seq[0] != 16) begin
      fail("class 0 passed its window");
    end
    send_control(2'b00);
    wait_delivered(20000);
    if (high_seq[0] != 22) begin
      fail($sformatf("class 0 sent %0d frames after the acknowledgement", high_seq[0]));
    end
  endtask

  // CASE: CREDITS
  // Fourteen full frames use 490 of 512 credits. A frame of 22 words needs
  // 23 and waits until the limit grows by one.
  task automatic case_credits();
    bring_up(1'b0);
    auto_drain   = 1'b0;
    auto_control = 1'b1;
    auto_period  = 50;
    for (int index = 0; index < 14; index++) begin
      queue_packet(0, 34);
    end
    queue_packet(0, 22);
    queue_packet(1, 5);
    clocks(4000);
    if (high_seq[0] != 14) begin
      fail($sformatf("%0d frames sent on 512 credits, expected 14", high_seq[0]));
    end
    if (high_seq[1] != 1) begin
      fail("class 1 held up by the credits of class 0");
    end
    partner_drained[0] = 1;
    send_control(2'b00);
    clocks(500);
    if (high_seq[0] != 15) begin
      fail("frame covered exactly by the new limit not sent");
    end
    auto_drain = 1'b1;
    wait_delivered(20000);
  endtask

  // CASE: NAK
  // Frames lost on the way are NAKed; each NAK replays the class from its
  // oldest unacknowledged frame.
  task automatic case_nak();
    int replays;
    bring_up(1'b0);
    auto_control = 1'b1;
    auto_period  = 30;
    ready_mode   = READY_LANES;
    fork
      begin
        repeat (12) begin
          clocks($urandom_range(300, 900));
          partner_drop[$urandom_range(0, 1)] = $urandom_range(1, 2);
        end
      end
    join_none
    replays = 0;
    fork
      begin
        forever begin
          @(posedge clk);
          replays += int'(stat_replay[0]) + int'(stat_replay[1]);
        end
      end
    join_none
    for (int index = 0; index < 60; index++) begin
      queue_packet($urandom_range(0, 1), $urandom_range(1, 120));
    end
    wait_delivered(300000);
    if (replays == 0) begin
      fail("no replay counted");
    end
    $display("NAK case: %0d replays counted", replays);
  endtask

  // CASE: TIMEOUT
  // With no acknowledgement the class replays after REPLAY_TIMEOUT x 16
  // cycles, again after each further timeout, and never with the timer off.
  task automatic case_timeout();
    int first_start;
    int replay_cycles[$];
    cfg_replay_timeout = 16'd8;
    bring_up(1'b0);
    fork
      begin
        forever begin
          @(posedge clk);
          if (stat_replay[0]) begin
            replay_cycles.push_back(cycle);
          end
        end
      end
    join_none
    queue_packet(0, 3);
    wait (dut.frame_start[0]);
    first_start = cycle;
    clocks(600);
    if (replay_cycles.size() < 3) begin
      fail($sformatf("%0d timeout replays in 600 cycles at 128 cycles each", replay_cycles.size()));
    end
    else begin
      if (replay_cycles[0] - first_start < 128 || replay_cycles[0] - first_start > 128 + 16 + 4) begin
        fail($sformatf("first timeout after %0d cycles, expected 128 to 148", replay_cycles[0] - first_start));
      end
      for (int index = 1; index < replay_cycles.size(); index++) begin
        if (replay_cycles[index] - replay_cycles[index-1] < 128 || replay_cycles[index] - replay_cycles[index-1] > 144) begin
          fail($sformatf("timeouts %0d cycles apart", replay_cycles[index] - replay_cycles[index-1]));
        end
      end
    end
    $display("timeout case: first replay %0d cycles after the frame started", replay_cycles[0] - first_start);
    cfg_replay_timeout = 16'd0;
    clocks(20);
    replay_cycles.delete();
    clocks(2000);
    if (replay_cycles.size() != 0) begin
      fail("replay with the timer off");
    end
    cfg_replay_timeout = 16'd8;
    auto_control = 1'b1;
    wait_delivered(20000);
    clocks(400);
    if (replay_cycles.size() != 0) begin
      fail("replay after every frame was acknowledged");
    end
  endtask

  // CASE: ACK IN THE CYCLE OF A NEW FRAME
  // Short frames and an acknowledgement every few cycles, so that
  // acknowledgements fall on the cycle that commits a frame, that starts a
  // frame and that frees the slot a frame waits for.
  task automatic case_ack_same_cycle();
    int with_commit;
    int with_start;
    int with_full;
    bring_up(1'b0);
    auto_control = 1'b1;
    auto_period  = 7;
    with_commit  = 0;
    with_start   = 0;
    with_full    = 0;
    fork
      begin
        forever begin
          @(posedge clk);
          for (int index = 0; index < 2; index++) begin
            if (dut.ack_valid[index]) begin
              with_commit += int'(dut.commit[index]);
              with_start  += int'(dut.frame_start[index]);
              with_full   += int'(!dut.slot_free[index]);
            end
          end
        end
      end
    join_none
    // Long silences of the partner fill the window between bursts.
    fork
      begin
        repeat (20) begin
          auto_period = 7;
          clocks(1000);
          auto_period = 250;
          clocks(1000);
        end
        auto_period = 7;
      end
    join_none
    for (int index = 0; index < 300; index++) begin
      queue_packet($urandom_range(0, 1), $urandom_range(1, 3));
    end
    wait_delivered(200000);
    $display("acknowledgements with a commit %0d, with a frame start %0d, with a full window %0d",
             with_commit, with_start, with_full);
    if (with_commit == 0 || with_start == 0 || with_full == 0) begin
      fail("acknowledgement never met a commit, a frame start and a full window");
    end
  endtask

  // CASE: ACKNOWLEDGEMENT TO REPLAY
  // The partner loses one frame, and its NAK reaches an idle transmitter in
  // eight phases of the filler rows. ctl_valid is registered at the end of
  // cycle 2, so the count adds two cycles before the pulse and ends with the
  // cycle whose edge writes the replayed header into the lane FIFOs. The
  // receive side registers a word found in either half of its row in the
  // same cycle, so the count is that of both halves.
  task automatic case_latency();
    int worst;
    int best;
    worst = 0;
    best  = 1000;
    bring_up(1'b0);
    for (int trial = 0; trial < 16; trial++) begin
      int class_index;
      int oldest;
      int count;
      class_index = trial % 2;
      partner_drop[class_index] = 1;
      queue_packet(class_index, 1 + trial);
      wait_idle(5000);
      clocks(trial % 8);
      oldest = partner_expected[class_index];
      frame_log.delete();
      pulse_cycles.delete();
      send_control(class_index == 0 ? 2'b01 : 2'b10);
      wait_frames(1, 2000);
      if (frame_log.size() == 0) begin
        continue;
      end
      count = frame_log[0].header_cycle - pulse_cycles[0] + 3;
      $display("latency trial %0d: class %0d, ctl_valid in cycle %0d, %0d cycles", trial, class_index,
               pulse_cycles[0], count);
      if (frame_log[0].seq != oldest || frame_log[0].class_index != class_index) begin
        fail($sformatf("replay began with class %0d frame %0d, expected class %0d frame %0d",
                       frame_log[0].class_index, frame_log[0].seq, class_index, oldest));
      end
      worst = (count > worst) ? count : worst;
      best  = (count < best) ? count : best;
      if (count > 11) begin
        fail($sformatf("acknowledgement to replay took %0d cycles", count));
      end
      send_control(2'b00);
      wait_idle(5000);
    end
    $display("FIGURE ack_to_replay_cycles %0d (best %0d)", worst, best);
  endtask

  // CASE: CONTROL WORD SCHEDULING
  // Changes go at most once in 32 rows, a new NAK at once, and while UP a
  // word goes at least every 1,024 rows without any change.
  task automatic case_control();
    int first;
    int nak_row;
    int naks;
    bring_up(1'b0);
    naks = 0;
    fork
      begin
        forever begin
          @(posedge clk);
          naks += int'(stat_nak_sent);
        end
      end
    join_none

    // keepalive without changes
    first = control_rows.size();
    clocks(14000);
    if (control_rows.size() - first < 3) begin
      fail($sformatf("%0d control words in 14000 idle cycles", control_rows.size() - first));
    end
    for (int index = first + 1; index < control_rows.size(); index++) begin
      if (control_rows[index] - control_rows[index-1] > 1024) begin
        fail($sformatf("control words %0d rows apart while idle", control_rows[index] - control_rows[index-1]));
      end
    end

    // a change every 20 cycles
    first = control_rows.size();
    for (int step = 0; step < 200; step++) begin
      clocks(20);
      rx_expected_seq[step % 2] = rx_expected_seq[step % 2] + 5'd1;
      rx_credit_limit[step % 2] = rx_credit_limit[step % 2] + 11'd3;
    end
    clocks(300);
    for (int index = first + 1; index < control_rows.size(); index++) begin
      if (control_rows[index] - control_rows[index-1] < 32) begin
        fail($sformatf("control words %0d rows apart", control_rows[index] - control_rows[index-1]));
      end
    end
    if (control_words[$][12:8] != rx_expected_seq[0] || control_words[$][29:25] != rx_expected_seq[1]
        || control_words[$][24:14] != rx_credit_limit[0] || control_words[$][41:31] != rx_credit_limit[1]) begin
      fail($sformatf("last control word %h does not carry the final values", control_words[$]));
    end
    if (control_rows.size() - first < 10) begin
      fail("too few control words for a stream of changes");
    end

    // a NAK right after a control word
    rx_expected_seq[0] = rx_expected_seq[0] + 5'd1;
    first = control_rows.size();
    wait (control_rows.size() > first);
    first = control_rows.size();
    @(negedge clk);
    rx_nak_request[1] = 1'b1;
    nak_row = rows_sent;
    @(negedge clk);
    rx_nak_request[1] = 1'b0;
    wait (control_rows.size() > first);
    if (control_rows[first] - nak_row > 3 || !control_words[first][30] || control_words[first][13]) begin
      fail($sformatf("NAK sent %0d rows after the request in %h", control_rows[first] - nak_row, control_words[first]));
    end
    clocks(400);
    if (naks != 1) begin
      fail($sformatf("%0d NAK events counted for one NAK", naks));
    end
    for (int index = first + 1; index < control_words.size(); index++) begin
      if (control_words[index][30] || control_words[index][13]) begin
        fail("NAK sent twice");
      end
    end

    // a duplicate with nothing changed
    clocks(200);
    first = control_rows.size();
    @(negedge clk);
    rx_duplicate[0] = 1'b1;
    nak_row = rows_sent;
    @(negedge clk);
    rx_duplicate[0] = 1'b0;
    clocks(200);
    if (control_rows.size() != first + 1) begin
      fail($sformatf("%0d control words after a duplicate", control_rows.size() - first));
    end
    else if (control_rows[first] - nak_row > 3) begin
      fail("control word for a duplicate late");
    end

    // a NAK while a frame of 18 rows is being sent
    queue_packet(0, 34);
    wait (parse_in_frame);
    first = control_rows.size();
    @(negedge clk);
    rx_nak_request[0] = 1'b1;
    nak_row = rows_sent;
    @(negedge clk);
    rx_nak_request[0] = 1'b0;
    wait (control_rows.size() > first);
    if (control_rows[first] - nak_row > 19 || !control_words[first][13]) begin
      fail($sformatf("NAK during a frame sent %0d rows later", control_rows[first] - nak_row));
    end
    send_control(2'b00);
    wait_delivered(5000);
  endtask

  // CASE: RESTART
  // The partner has a core reset while both classes are in mid-packet. Our
  // end loses lock, applies the restart in the new INIT visit, drops its
  // replay buffer and the rest of the open camera packet, and starts again
  // from sequence 0. Then our own core reset in mid-packet: the link comes
  // up as after power-on and the next camera word starts a packet.
  bit restart_mid_packet = 1'b0;

  always @(posedge clk) begin
    if (!reset && partner_restart) begin
      restart_mid_packet <= dut.u_tx_frame.in_packet;
    end
  end

  task automatic lose_lock(int cycles);
    @(negedge clk);
    rx_lock_lost = 1'b1;
    rx_locked    = 1'b0;
    @(negedge clk);
    rx_lock_lost = 1'b0;
    clocks(cycles);
    rx_locked = 1'b1;
  endtask

  task automatic case_restart();
    bring_up(1'b0);
    auto_control = 1'b1;
    auto_period  = 40;
    ready_mode   = READY_LANES;
    for (int index = 0; index < 4; index++) begin
      queue_packet(0, 150);
      queue_packet(1, 100);
    end
    wait (frames_delivered[0] + frames_delivered[1] >= 4);

    // partner core reset, seen as a loss of lock
    auto_control = 1'b0;
    partner_reset_model();
    lose_lock(300);
    wait_state(INIT, 40);
    send_init(1'b1, 1'b0);
    wait_restart(400);
    if (!restart_mid_packet) begin
      fail("camera packet not open at the restart");
    end
    if (dut.has_replay != 2'b00 || dut.has_new != 2'b00) begin
      fail("replay buffer kept frames after the restart");
    end
    clocks(40);
    send_init(1'b1, 1'b1);
    clocks(40);
    if (init_words[$][44:42] != 3'b110) begin
      fail($sformatf("INIT after the restart is %h, expected partner seen and restart seen", init_words[$]));
    end
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);
    partner_listening = 1'b1;
    auto_control      = 1'b1;
    for (int index = 0; index < 2; index++) begin
      queue_packet(0, 60);
      queue_packet(1, 45);
    end
    wait_delivered(100000);
    if (restarts != 1) begin
      fail($sformatf("%0d restarts counted for one", restarts));
    end

    // our own core reset in mid-packet
    queue_packet(0, 300);
    wait (dut.u_tx_frame.in_packet && dut.u_tx_frame.packet_class == 1'b0 && frames_delivered[0] > 0);
    clocks(3);
    auto_control = 1'b0;
    rx_locked    = 1'b0;
    apply_reset();
    partner_reset_model();
    for (int index = 0; index < 2; index++) begin
      expected_stream[index].delete();
      start_cycles[index].delete();
      resync[index] = 1'b0;
    end
    camera_open    = 1'b0;
    parse_in_frame = 1'b0;
    pulse_queue.delete();
    init_words.delete();
    bring_up(1'b0);
    if (init_words.size() == 0 || !init_words[0][42]) begin
      fail("first INIT after our core reset lacks the restart flag");
    end
    partner_listening = 1'b1;
    auto_control      = 1'b1;
    wait_delivered(100000);
    if (restarts != 1) begin
      fail($sformatf("%0d restarts counted, our own reset is not a partner restart", restarts));
    end
  endtask

  // CASE: LINK STATES
  // Quiet period, the INIT handshake with its three flags, the answer in UP,
  // the INIT word that leaves UP, one restart per visit and link enable.
  task automatic check_init(string step, logic [2:0] flags);
    if (init_words.size() == 0) begin
      fail($sformatf("%s: no INIT word sent", step));
    end
    else if (init_words[$][44:42] != flags) begin
      fail($sformatf("%s: INIT flags %b (restart seen, partner seen, restart), expected %b",
                     step, init_words[$][44:42], flags));
    end
  endtask

  task automatic check_state(string step, logic [1:0] state, int count);
    if (link_state != state) begin
      fail($sformatf("%s: link state %0d, expected %0d", step, link_state, state));
    end
    if (restarts != count) begin
      fail($sformatf("%s: %0d restarts applied, expected %0d", step, restarts, count));
    end
  endtask

  task automatic case_link();
    int rows_quiet;
    int first_init;
    int answers;
    int controls;

    // quiet period: fillers only, and the partner's words are ignored
    cfg_link_enable = 1'b1;
    rx_locked       = 1'b1;
    clocks(200);
    send_init(1'b1, 1'b0);
    clocks(200);
    check_state("quiet period", DOWN, 0);
    while (link_state == DOWN && cycle < QUIET_CYCLES + 100) begin
      @(posedge clk);
    end
    rows_quiet = rows_sent;
    $display("link case: left DOWN after %0d rows", rows_quiet);
    if (rows_quiet < 2303 || rows_quiet > 2306) begin
      fail($sformatf("quiet period of %0d rows, expected 2,304", rows_quiet));
    end
    if (marker_rows.size() != 0 || init_rows.size() != 0 || control_rows.size() != 0) begin
      fail("marker or link word in the quiet period");
    end

    // INIT: markers every 64 rows and an INIT at least every 8
    wait_state(INIT, 20);
    first_init = init_rows.size();
    clocks(1200);
    check_state("INIT entered", INIT, 0);
    check_init("INIT entered", 3'b001);
    for (int index = first_init + 1; index < init_rows.size(); index++) begin
      if (init_rows[index] - init_rows[index-1] > 8) begin
        fail($sformatf("INIT words %0d rows apart", init_rows[index] - init_rows[index-1]));
      end
    end
    for (int index = 1; index < marker_rows.size(); index++) begin
      if (marker_rows[index] - marker_rows[index-1] != 64) begin
        fail($sformatf("marker rows %0d rows apart in TRAIN and INIT", marker_rows[index] - marker_rows[index-1]));
      end
    end

    // restart applied once in the visit
    send_init(1'b1, 1'b0);
    clocks(60);
    check_state("first restart", INIT, 1);
    check_init("first restart", 3'b111);
    send_init(1'b1, 1'b1);
    clocks(60);
    send_init(1'b1, 1'b1);
    clocks(60);
    check_state("restart repeated", INIT, 1);

    // UP needs the partner's restart clear and ours clear before the word
    send_init(1'b0, 1'b1);
    clocks(60);
    check_state("our restart still set", INIT, 1);
    send_init(1'b0, 1'b1, 1'b1);
    clocks(60);
    check_state("restart seen", INIT, 1);
    check_init("restart seen", 3'b110);
    controls = control_rows.size();
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);
    clocks(20);
    if (control_rows.size() == controls) begin
      fail("no control word at once after reaching UP");
    end

    // answer in UP
    answers = init_rows.size();
    send_init(1'b0, 1'b1);
    clocks(60);
    check_state("answer", UP, 1);
    if (init_rows.size() != answers + 1) begin
      fail($sformatf("%0d INIT words answer one in UP", init_rows.size() - answers));
    end
    check_init("answer", 3'b010);

    // the INIT that leaves UP opens the visit
    send_init(1'b0, 1'b0);
    clocks(60);
    check_state("leave UP", INIT, 1);
    check_init("leave UP", 3'b010);
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);
    send_init(1'b1, 1'b0);
    clocks(60);
    check_state("leave UP with restart", INIT, 2);
    check_init("leave UP with restart", 3'b110);
    send_init(1'b1, 1'b1);
    clocks(60);
    check_state("restart after leaving UP", INIT, 2);
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);

    // loss of lock: a new visit, a new restart, no quiet period
    lose_lock(40);
    wait_state(INIT, 40);
    clocks(60);
    check_init("new visit", 3'b000);
    send_init(1'b1, 1'b0);
    clocks(60);
    check_state("restart in a new visit", INIT, 3);
    send_init(1'b1, 1'b1);
    clocks(60);
    check_state("restart repeated in a new visit", INIT, 3);
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);

    // link enable
    cfg_link_enable = 1'b0;
    clocks(4);
    check_state("link disabled", DOWN, 3);
    controls = marker_rows.size() + init_rows.size() + control_rows.size();
    clocks(2000);
    if (marker_rows.size() + init_rows.size() + control_rows.size() != controls) begin
      fail("marker or link word with the link disabled");
    end
    cfg_link_enable = 1'b1;
    wait_state(INIT, 20);
  endtask

  // CASE: STALE RESTART
  // The partner's core reset while we are UP. After we apply its restart,
  // more of its INIT words with restart set arrive; they must neither take
  // us to UP nor restart us again. Right after UP we lose lock for one
  // marker period; the new visit sees restart clear and applies nothing.
  task automatic case_stale_restart();
    bring_up(1'b0);
    auto_control = 1'b1;
    for (int index = 0; index < 3; index++) begin
      queue_packet(0, 20);
      queue_packet(1, 12);
    end
    wait_delivered(20000);

    auto_control = 1'b0;
    partner_reset_model();
    lose_lock(300);
    wait_state(INIT, 40);
    send_init(1'b1, 1'b0);
    wait_restart(400);
    for (int index = 0; index < 3; index++) begin
      queue_packet(0, 40);
      queue_packet(1, 9);
    end
    repeat (3) begin
      clocks(40);
      send_init(1'b1, 1'b1);
    end
    clocks(40);
    check_state("stale INIT with restart set", INIT, 1);
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);
    partner_listening = 1'b1;
    auto_control      = 1'b1;
    wait (high_seq[0] + high_seq[1] > 0);
    lose_lock(256);
    wait_state(INIT, 40);
    clocks(40);
    send_init(1'b0, 1'b1);
    wait_state(UP, 40);
    for (int index = 0; index < 3; index++) begin
      queue_packet(0, 70);
      queue_packet(1, 5);
    end
    wait_delivered(100000);
    if (restarts != 1) begin
      fail($sformatf("%0d restarts counted for one partner reset", restarts));
    end
  endtask

  // CASE: CREDIT DEFICIT
  // A partner restart with a full buffer leaves its limit one below our
  // count of 0. A difference above 512 is no credit, and a frame of 34 words
  // goes exactly when the limit reaches 35.
  task automatic send_limit(int limit0);
    logic [1:0][10:0] limits;
    limits    = partner_limits();
    limits[0] = 11'(limit0);
    send_raw(1'b0, partner_acks(), 2'b00, limits);
  endtask

  task automatic case_credit_deficit();
    logic [1:0][10:0] limits;
    bring_up(1'b0);
    credit_check = 1'b0;
    partner_reset_model();
    limits    = partner_limits();
    limits[0] = 11'd2047;
    send_raw(1'b1, partner_acks(), 2'b00, limits, 1'b1, 1'b0);
    wait_restart(100);
    send_raw(1'b1, partner_acks(), 2'b00, limits, 1'b0, 1'b1);
    wait_state(UP, 40);
    partner_listening = 1'b1;
    queue_packet(0, 34);
    queue_packet(1, 10);
    clocks(3000);
    if (high_seq[0] != 0 || high_seq[1] != 1) begin
      fail($sformatf("with a deficit: %0d frames of class 0 and %0d of class 1 sent", high_seq[0], high_seq[1]));
    end
    for (int step = 0; step < 4; step++) begin
      int limit0;
      limit0 = (step == 0) ? 1500 : (step == 1) ? 0 : (step == 2) ? 34 : 35;
      send_limit(limit0);
      clocks(600);
      if (high_seq[0] != ((limit0 == 35) ? 1 : 0)) begin
        fail($sformatf("limit %0d against a count of 0: %0d frames of 35 credits sent", limit0, high_seq[0]));
      end
    end
    send_control(2'b00);
    wait_delivered(20000);
  endtask

  // CASE: ACK DURING A REPLAYED FRAME
  // Window full and every frame stored by the partner. A NAK with an old
  // acknowledgement replays frame 0, and an acknowledgement of all sixteen
  // arrives while frame 0 is read, with the next camera frame waiting for
  // slot 0. Frame 0 leaves whole, the replay goes no further, and slot 0 is
  // written only after the replayed frame's last row was read.
  task automatic case_ack_during_replay();
    logic [1:0][4:0] acks;
    int replay_start;
    int first_write;
    int last_read;
    bring_up(1'b0);
    for (int index = 0; index < 17; index++) begin
      queue_packet(0, 20);
    end
    wait_frames(16, 20000);
    clocks(200);
    if (high_seq[0] != 16 || dut.g_replay[0].u_replay.slot_free) begin
      fail("window not full before the NAK");
    end
    acks    = partner_acks();
    acks[0] = 5'd0;
    send_raw(1'b0, acks, 2'b01, partner_limits());
    wait (dut.frame_start[0]);
    replay_start = cycle;
    clocks(3);
    send_control(2'b00);
    wait_frames(18, 5000);
    first_write = -1;
    for (int index = 0; index < slot_writes[0][0].size(); index++) begin
      if (first_write < 0 && slot_writes[0][0][index] > replay_start) begin
        first_write = slot_writes[0][0][index];
      end
    end
    last_read = -1;
    for (int index = 0; index < slot_reads[0][0].size(); index++) begin
      if (slot_reads[0][0][index] < first_write) begin
        last_read = slot_reads[0][0][index];
      end
    end
    $display("ack during replay: replay of frame 0 started in cycle %0d, its last macro read in %0d, slot 0 written from %0d",
             replay_start, last_read, first_write);
    if (frame_log.size() != 18 || frame_log[16].seq != 0 || frame_log[16].first_time || frame_log[17].seq != 16) begin
      fail("expected the replay of frame 0 alone, then new frame 16");
    end
    if (first_write < 0 || last_read < replay_start || first_write <= last_read) begin
      fail("slot 0 written before the replayed frame was read, or not at all");
    end
    if (replays_counted != 1) begin
      fail($sformatf("%0d replays counted for one NAK", replays_counted));
    end
    wait_delivered(20000);
  endtask

  // CASE: NAK AT A LANE RESET
  // A NAK is requested in UP, and a PHY reset reaches the core side of the
  // lanes 1 to 44 cycles after its row went into them, for 16 cycles. A row
  // still in the FIFO at the reset is dropped: no NAKS_SENT event, and its
  // class is re-armed. A row read out more than 5 cycles before the reset
  // counts once, and its class is not re-armed. In between, exactly one of
  // the two. The transmitter is idle first, with the FIFO nearly empty, then
  // sends frames that keep it full.
  task automatic lane_reset_trial(int offset, int class_index, ref int outcomes[3]);
    string name;
    int    written;
    int    naks_first;
    int    rearms_first[2];
    int    counted;
    int    rearmed;
    int    gap;

    name = $sformatf("lane reset %0d cycles after the hand-off of a class %0d NAK", offset, class_index);
    if (link_state != UP) begin
      fail($sformatf("%s: link not UP before the NAK", name));
      return;
    end
    written      = nak_row_written;
    naks_first   = naks_counted;
    rearms_first = rearms_counted;
    @(negedge clk);
    rx_nak_request[class_index] = 1'b1;
    @(negedge clk);
    rx_nak_request[class_index] = 1'b0;
    for (int waited = 0; waited < 200 && nak_row_written == written; waited++) begin
      @(negedge clk);
    end
    if (nak_row_written == written) begin
      fail($sformatf("%s: no row with the NAK went into the lane FIFOs", name));
      return;
    end

    // PHY reset, which also resets the deskew
    repeat (offset - 1) begin
      @(negedge clk);
    end
    phy_reset = 1'b1;
    @(negedge clk);
    rx_locked = 1'b0;
    repeat (15) begin
      @(negedge clk);
    end
    phy_reset = 1'b0;
    clocks(40);
    rx_locked = 1'b1;
    wait_state(INIT, 40);
    clocks(20);
    send_init(1'b0, 1'b1);
    wait_state(UP, 60);
    clocks(60);

    counted = naks_counted - naks_first;
    rearmed = rearms_counted[class_index] - rearms_first[class_index];
    gap     = lane_reset_cycle - nak_row_read;
    if (lane_reset_cycle - nak_row_written != offset) begin
      fail($sformatf("%s: the reset came %0d cycles after the hand-off", name, lane_reset_cycle - nak_row_written));
    end
    if (rearms_counted[1 - class_index] != rearms_first[1 - class_index]) begin
      fail($sformatf("%s: class %0d re-armed", name, 1 - class_index));
    end
    if (nak_row_read < 0) begin
      outcomes[0]++;
      if (counted != 0 || rearmed == 0) begin
        fail($sformatf("%s: row still in the lane FIFOs, %0d NAKS_SENT events, %0d re-arm cycles",
                       name, counted, rearmed));
      end
    end
    else if (gap > 5) begin
      outcomes[2]++;
      if (counted != 1 || rearmed != 0) begin
        fail($sformatf("%s: row read %0d cycles before the reset, %0d NAKS_SENT events, %0d re-arm cycles",
                       name, gap, counted, rearmed));
      end
    end
    else begin
      outcomes[1]++;
      if (counted > 1 || (counted == 1) == (rearmed != 0)) begin
        fail($sformatf("%s: row read %0d cycles before the reset, %0d NAKS_SENT events, %0d re-arm cycles",
                       name, gap, counted, rearmed));
      end
    end
  endtask

  task automatic case_nak_lane_reset();
    int outcomes[3];
    outcomes = '{0, 0, 0};
    bring_up(1'b0);
    ready_mode = READY_LANES;
    clocks(100);
    for (int offset = 1; offset <= 12; offset++) begin
      lane_reset_trial(offset, offset % 2, outcomes);
      lane_reset_trial(offset, 1 - offset % 2, outcomes);
    end

    auto_control = 1'b1;
    auto_period  = 40;
    for (int index = 0; index < 60; index++) begin
      queue_packet((index % 3 == 2) ? 1 : 0, 200);
    end
    clocks(400);
    for (int offset = 1; offset <= 44; offset++) begin
      lane_reset_trial(offset, offset % 2, outcomes);
      lane_reset_trial(offset, 1 - offset % 2, outcomes);
    end
    $display("lane reset case: %0d NAK rows in the lane FIFOs at the reset, %0d read within 5 cycles before it, %0d read earlier",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[2] == 0) begin
      fail("the resets did not fall both before and well after the NAK rows were read");
    end
    wait_delivered(200000);
  endtask

  task automatic wait_delivered(int limit);
    int start;
    start = cycle;
    while (camera_queue.size() > 0 || expected_stream[0].size() > 0 || expected_stream[1].size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not delivered after %0d cycles: %0d words queued, %0d and %0d bytes missing",
                       limit, camera_queue.size(), expected_stream[0].size(), expected_stream[1].size()));
        return;
      end
    end
  endtask

  task automatic run_case(string name);
    case (name)
      "framing":    case_framing();
      "throughput": case_throughput();
      "window":     case_window();
      "credits":    case_credits();
      "nak":        case_nak();
      "timeout":    case_timeout();
      "ack_same_cycle": case_ack_same_cycle();
      "latency":    case_latency();
      "control":    case_control();
      "restart":    case_restart();
      "link":       case_link();
      "stale_restart": case_stale_restart();
      "credit_deficit": case_credit_deficit();
      "ack_during_replay": case_ack_during_replay();
      "nak_lane_reset": case_nak_lane_reset();
      default:      fail($sformatf("unknown case %s", name));
    endcase
  endtask

  // TEST SELECTION
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "framing";
    end
    apply_reset();
    run_case(name);
    clocks(10);
    if (errors == 0) begin
      $display("PASS tb_llb_tx_path %s", name);
    end
    else begin
      $fatal(1, "FAIL tb_llb_tx_path %s: %0d errors", name, errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "FAIL tb_llb_tx_path: time limit");
  end

endmodule
