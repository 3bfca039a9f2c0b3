`timescale 1ns/1ps

module llb_partner #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic         phy_clk,
  output logic [127:0] tx_data,
  output logic [15:0]  tx_ctrl,
  output logic [3:0]   tx_valid,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_ctrl,
  input  logic [3:0]   rx_valid
);
  import llb_ref_pkg::*;
  import llb_link_pkg::*;
  import llb_deskew_pkg::*;
  import llb_scoreboard_pkg::*;

  llb_link_end     link   = new("partner");
  llb_link_end     shadow = new("shadow");
  llb_deskew_model deskew = new(DESKEW_DEPTH);
  llb_random       random = new(1);
  llb_stream       to_isp;                // packets we send
  llb_stream       from_cam;              // packets we receive

  // LANE KNOBS
  int skew[4];                            // words of delay per lane
  int stall_percent;                      // rows not generated
  int jitter_percent;                     // lane words held back one cycle
  int jitter_max;                         // bound on the extra lane delay
  bit continuous_markers;                 // send nothing but marker rows

  // ERROR KNOBS
  int corrupt_data[2];                    // flip a payload bit in the next frame of a class
  int corrupt_class[2];                   // flip the class bit of the next header of a class
  int corrupt_control;                    // flip a bit of the next control word
  int drop_control;                       // replace the next control words with fillers
  bit drop_control_hold;                  // replace every control word while set
  bit broken_marker;                      // send a marker row without lane 3 between frames
  bit control_in_word1;                   // move the next lone control word into word 1 of its row
  bit control_in_word1_hold;              // move every lone control word while set
  int injected_crc;                       // injected errors that the far end must count

  // SOURCE AND SINK KNOBS
  bit source_enable[2];
  int size_min[2]      = '{64, 64};
  int size_max[2]      = '{1024, 1024};
  int source_budget[2] = '{-1, -1};      // packets left to send, -1 for no limit
  int sink_rate        = 2;              // words drained per class and row
  int unsigned source_tag = 32'h5A;

  // CHECK KNOBS
  bit strict;                             // protocol anomalies of the far end are errors
  bit check_outputs;                      // check what arrives on the lanes
  bit far_end_resetting;                  // far end in or just out of a reset
  bit shadow_enable;
  longint quiet_until;                    // far-end row up to which only fillers may arrive

  // STATE
  bit          in_reset;
  longint      cycle;
  logic [35:0] lane_queue[4][$];
  longint      lane_due[4][$];
  int          lane_extra[4];
  int          next_id;
  byte unsigned assembly[2][$];
  int          armed_data;
  int          orphans_seen;
  int          credit_violations_seen;
  bit          far_end_up;                // far end is known to be UP
  bit          far_init_seen;             // far end has sent INIT since the last clear
  int          rows_since_far_init;
  int          last_restart_count;

  // FAR-END OUTPUT TRACKING
  longint far_rows;
  longint last_marker_row;
  bit     previous_marker;
  longint last_init_row;
  bit     init_tracked;
  longint last_control_row;
  bit     control_tracked;
  int     controls_seen;
  int     inits_seen;
  int     inits_seen_unseen;              // far-end INIT words with partner seen clear
  int     far_answers;                    // far-end INIT words in the form of an answer, after a control word
  int     far_markers;
  int     far_frames;
  bit     far_known_up;                   // a control word arrived in UP since we last left it
  bit     answer_tracked;
  longint last_answer_row;
  link_state_e state_before;

  // TIMES
  realtime last_control_sent_time;
  realtime last_ack_sent_time[2];         // last control word that moved the class's expected sequence
  logic [1:0][4:0] last_expected_sent;
  realtime first_go_back_time;
  int      go_backs_before;

  // TIMES AT THE FAR END'S PORTS
  realtime trailer_in_time;               // edge on which the far end took the last trailer row
  realtime far_acked_time;                // edge showing the first control word that acknowledges all
  realtime far_credits_home_time;         // edge showing the first control word that returns all credits
  bit      far_acked;
  bit      far_credits_home;
  int      frames_sent_seen;
  int      restarts_seen;
  bit      lane_trailer[4][$];
  int      trailer_rows_out[4];
  int      trailer_rows_complete;
  bit      trailer_driven;

  // FAR-END FRAMES
  // Only frames whose header comes with every far-end reset pin high, and
  // no reset before their trailer, are checked, because a reset clears the
  // lane FIFOs under a frame in flight.
  int          far_resets;                // far-end reset pin falls, counted by the bench
  bit          far_reset_low = 1;         // a far-end reset pin is low, set by the bench
  bit          far_frame_open;
  bit          far_frame_clean;
  int          far_frame_resets;
  logic [63:0] far_frame_header;
  logic [63:0] far_frame_payload[$];

  initial begin
    shadow.buffer_words = 1 << 30;
    tx_valid = '0;
    tx_data  = '0;
    tx_ctrl  = '0;
  end

  function automatic void seed(int unsigned value);
    random = new(value ^ 32'hA5A5_0001);
  endfunction

  // Called when the far end is known to leave UP.
  function automatic void expect_far_end_down();
    far_end_up      = 0;
    far_init_seen   = 0;
    last_marker_row = 0;
    init_tracked    = 0;
    control_tracked = 0;
    far_known_up    = 0;
  endfunction

  // RESETS
  function automatic void clear_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_due[lane].delete();
      lane_trailer[lane].delete();
      lane_extra[lane] = 0;
      trailer_rows_out[lane] = 0;
    end
    trailer_rows_complete = 0;
  endfunction

  task automatic phy_reset(realtime length);
    in_reset = 1;
    expect_far_end_down();
    clear_lanes();
    deskew.reset();
    link.go_down();
    #(length);
    @(posedge phy_clk);
    in_reset = 0;
  endtask

  // Our own core reset: everything in flight either way may be lost.
  task automatic core_restart(realtime length);
    in_reset = 1;
    expect_far_end_down();
    clear_lanes();
    deskew.reset();
    link.core_reset();
    last_restart_count = 0;
    to_isp.mark_may_lose();
    from_cam.mark_may_lose();
    for (int c = 0; c < 2; c++) begin
      if (assembly[c].size() > 0)
        from_cam.deliver(c, assembly[c], 1);
      assembly[c].delete();
    end
    #(length);
    @(posedge phy_clk);
    in_reset = 0;
  endtask

  // PACKET SOURCE
  function automatic void feed_source();
    for (int c = 0; c < 2; c++) begin
      while (source_enable[c] && source_budget[c] != 0 && link.tx_packets[c].size() < 2) begin
        llb_packet packet;
        packet = new(next_id, c, random.range(size_min[c], size_max[c]), source_tag);
        next_id++;
        link.tx_packets[c].push_back(packet);
        if (source_budget[c] > 0)
          source_budget[c]--;
      end
    end
    while (link.started.size() > 0)
      to_isp.issue(link.started.pop_front());
  endfunction

  function automatic bit source_idle();
    for (int c = 0; c < 2; c++)
      if (link.tx_packets[c].size() > 0 || link.outstanding(c) > 0)
        return 0;
    return link.tx_frame == null;
  endfunction

  // PACKET SINK
  function automatic void drain_sink();
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < sink_rate && link.rx_has_word(c); n++) begin
        logic [63:0] data;
        logic [7:0]  keep;
        bit          last;
        bit          error;
        bit          first;
        if (link.rx_entry_starts_packet(c) && assembly[c].size() > 0) begin
          fail($sformatf("partner class %0d: a packet starts while %0d bytes of another are open", c, assembly[c].size()));
          assembly[c].delete();
        end
        link.rx_take_word(c, data, keep, last, error, first);
        if (error) begin
          from_cam.deliver(c, assembly[c], 1);
          assembly[c].delete();
          continue;
        end
        for (int b = 0; b < 8; b++)
          if (keep[b])
            assembly[c].push_back(data[8*b +: 8]);
        if (last) begin
          from_cam.deliver(c, assembly[c], 0);
          assembly[c].delete();
        end
      end
    end
  endfunction

  // ERROR INJECTION
  function automatic row_t inject(row_t row);
    int bit_index;
    if (row.kind[0] == WORD_MARKER)
      return row;
    for (int position = 0; position < 2; position++) begin
      logic [2:0] kind;
      int         c;
      kind = row.kind[position];
      c    = row.cls[position];
      if (kind == WORD_HEADER) begin
        armed_data = -1;
        if (corrupt_data[c] > 0) begin
          corrupt_data[c]--;
          armed_data = c;
        end
        if (corrupt_class[c] > 0) begin
          corrupt_class[c]--;
          row.data[64*position + 13] ^= 1'b1;
          injected_crc++;
        end
      end else if (kind == WORD_PAYLOAD && armed_data == c) begin
        armed_data = -1;
        bit_index = 64 * position + random.range(0, 7);
        row.data[bit_index] ^= 1'b1;
        injected_crc++;
      end else if (kind == WORD_CONTROL) begin
        if (drop_control_hold || drop_control > 0) begin
          if (drop_control > 0)
            drop_control--;
          row.data[64*position +: 64] = filler_word();
          row.kind[position] = WORD_FILLER;
        end else if (corrupt_control > 0) begin
          corrupt_control--;
          bit_index = 64 * position + random.range(8, 63);
          row.data[bit_index] ^= 1'b1;
          injected_crc++;
        end
      end
    end
    return row;
  endfunction

  function automatic row_t swap_words(row_t row);
    row_t swapped;
    swapped      = row;
    swapped.data = {row.data[63:0], row.data[127:64]};
    swapped.ctrl = {row.ctrl[7:0], row.ctrl[15:8]};
    swapped.kind = {row.kind[0], row.kind[1]};
    swapped.cls  = {row.cls[0], row.cls[1]};
    return swapped;
  endfunction

  // LANES OUT
  function automatic void send_row(row_t row);
    bit trailer;
    trailer = row.kind[0] == WORD_TRAILER || row.kind[1] == WORD_TRAILER;
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].push_back({row.ctrl[4*lane +: 4], row.data[32*lane +: 32]});
      lane_due[lane].push_back(cycle + skew[lane]);
      lane_trailer[lane].push_back(trailer);
    end
  endfunction

  function automatic void drive_lanes();
    logic [127:0] data;
    logic [15:0]  ctrl;
    logic [3:0]   valid;
    data  = '0;
    ctrl  = '0;
    valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      bit hold;
      if (lane_queue[lane].size() == 0 || lane_due[lane][0] > cycle)
        continue;
      hold = jitter_percent > 0 && lane_extra[lane] < jitter_max && random.chance(jitter_percent);
      if (hold) begin
        lane_extra[lane]++;
        continue;
      end
      if (cycle > lane_due[lane][0] + lane_extra[lane])
        lane_extra[lane] = 0;
      {ctrl[4*lane +: 4], data[32*lane +: 32]} = lane_queue[lane].pop_front();
      void'(lane_due[lane].pop_front());
      if (lane_trailer[lane].pop_front())
        trailer_rows_out[lane]++;
      valid[lane] = 1;
    end
    // a trailer row is in once its last lane word is
    if (trailer_rows_out[0] > trailer_rows_complete && trailer_rows_out[1] > trailer_rows_complete
        && trailer_rows_out[2] > trailer_rows_complete && trailer_rows_out[3] > trailer_rows_complete) begin
      trailer_rows_complete++;
      trailer_driven = 1;
    end
    tx_data  <= data;
    tx_ctrl  <= ctrl;
    tx_valid <= valid;
  endfunction

  // FAR-END FRAME CHECK
  function automatic void check_far_frame(logic [63:0] trailer);
    int          count;
    bit          eop;
    logic [15:0] crc;
    count = trailer[16:8];
    eop   = trailer[17];
    if (count < 1 || count > FRAME_BYTES_MAX || far_frame_payload.size() != (count + 7) / 8
        || (!eop && count != FRAME_BYTES_MAX)) begin
      fail($sformatf("far end sent class %0d seq %0d with %0d payload words and byte count %0d",
                     far_frame_header[13], far_frame_header[12:8], far_frame_payload.size(), count));
      return;
    end
    crc = frame_crc(far_frame_header, far_frame_payload, count, trailer);
    if (crc != trailer[63:48])
      fail($sformatf("far end sent class %0d seq %0d with CRC %04x, expected %04x",
                     far_frame_header[13], far_frame_header[12:8], trailer[63:48], crc));
  endfunction

  // A word that is neither payload nor trailer closes the frame unchecked.
  function automatic void track_far_frame(logic [63:0] word, logic [2:0] kind);
    if (far_frame_open) begin
      if (far_resets != far_frame_resets)
        far_frame_clean = 0;
      if (kind == WORD_PAYLOAD) begin
        far_frame_payload.push_back(word);
        return;
      end
      far_frame_open = 0;
      if (kind == WORD_TRAILER) begin
        if (far_frame_clean)
          check_far_frame(word);
        return;
      end
    end
    if (kind == WORD_HEADER) begin
      far_frame_open   = 1;
      far_frame_clean  = !far_reset_low;
      far_frame_resets = far_resets;
      far_frame_header = word;
      far_frame_payload.delete();
    end
  endfunction

  // CHECKS ON THE FAR END'S LANES
  // Spacings count rows issued by the far end, and an idle far end issues
  // rows more slowly than the lanes carry them, so on the lanes only the
  // lower bounds are exact. Marker rows must still come within the lock
  // timeout of the receiver.
  function automatic void check_far_row(logic [127:0] data, logic [15:0] ctrl);
    far_rows++;
    if (is_marker_row(data, ctrl)) begin
      longint spacing;
      spacing = far_rows - last_marker_row;
      if (previous_marker)
        fail("far end sent two marker rows in a row");
      if (far_rows < quiet_until)
        fail($sformatf("marker row %0d rows before the end of the quiet period", quiet_until - far_rows));
      if (!far_end_resetting && last_marker_row > 0) begin
        if (spacing < MARKER_PERIOD_TRAIN)
          fail($sformatf("marker rows %0d rows apart", spacing));
        else if (spacing >= LOCK_TIMEOUT_ROWS)
          fail($sformatf("no marker row for %0d rows", spacing));
      end
      last_marker_row = far_rows;
      far_markers++;
      previous_marker = 1;
      far_frame_open  = 0;
      return;
    end
    previous_marker = 0;
    for (int lane = 0; lane < 4; lane++)
      if (is_lane_marker({ctrl[4*lane +: 4], data[32*lane +: 32]}))
        fail($sformatf("marker on lane %0d of a row that is not a marker row", lane));
    for (int position = 0; position < 2; position++) begin
      logic [63:0] word;
      logic [7:0]  flags;
      logic [2:0]  kind;
      word  = data[64*position +: 64];
      flags = ctrl[8*position +: 8];
      if (flags != 8'h00 && flags != 8'h01)
        fail($sformatf("word %0d has control flags %02x (only byte 0 may be flagged)", position, flags));
      kind = classify_word(word, flags);
      track_far_frame(word, kind);
      if (kind == WORD_FILLER && word[63:8] != '0)
        fail($sformatf("filler word %0d %016x has bytes 1 to 7 not zero", position, word));
      if (far_rows < quiet_until && kind != WORD_FILLER && kind != WORD_PAYLOAD)
        fail($sformatf("word %016x %0d rows before the end of the quiet period", word, quiet_until - far_rows));
      if (kind == WORD_ERROR)
        fail($sformatf("word %0d %016x flags %02x is not a defined word", position, word, flags));
      if (kind == WORD_HEADER)
        far_frames++;
      if (kind == WORD_INIT && word[63:48] == control_crc(word)) begin
        inits_seen++;
        if (word[43] && !word[42] && !word[44] && controls_seen > 0)
          far_answers++;
        far_init_seen       = 1;
        rows_since_far_init = 0;
        control_tracked = 0;
        // An INIT word with partner seen from a far end known to be UP is
        // an answer, and answers come at most once in 1,024 rows.
        if (word[43] && far_known_up) begin
          if (answer_tracked && far_rows - last_answer_row < CONTROL_GAP_MAX)
            fail($sformatf("INIT answers %0d rows apart", far_rows - last_answer_row));
          last_answer_row = far_rows;
          answer_tracked  = 1;
        end
        if (!word[43]) begin
          far_known_up = 0;
          far_end_up = 0;
          inits_seen_unseen++;
          if (!far_end_resetting && init_tracked && far_rows - last_init_row > INIT_PERIOD_MAX + 1)
            fail($sformatf("INIT words %0d rows apart", far_rows - last_init_row));
          last_init_row = far_rows;
          init_tracked  = 1;
        end else
          init_tracked = 0;
      end
      if (kind == WORD_CONTROL && word[63:48] == control_crc(word)) begin
        control_fields_t fields;
        bit              acked;
        bit              home;
        fields = control_decode(word);
        acked  = fields.expected[0] == link.next_new[0] && fields.expected[1] == link.next_new[1];
        home   = credit_difference(fields.limit[0], link.credits_sent[0]) == BUFFER_WORDS
                 && credit_difference(fields.limit[1], link.credits_sent[1]) == BUFFER_WORDS;
        if (acked && !far_acked)
          far_acked_time = $realtime;
        if (home && !far_credits_home)
          far_credits_home_time = $realtime;
        far_acked        = acked;
        far_credits_home = home;
        if (link.state == LINK_UP)
          far_known_up = 1;
        controls_seen++;
        init_tracked = 0;
        if (!far_end_resetting && control_tracked) begin
          longint gap;
          gap = far_rows - last_control_row;
          if (gap < CONTROL_GAP_MIN && !(word[13] || word[30]))
            fail($sformatf("control words %0d rows apart without a new NAK", gap));
          if (gap >= LOCK_TIMEOUT_ROWS)
            fail($sformatf("control words %0d rows apart", gap));
        end
        last_control_row = far_rows;
        control_tracked  = 1;
      end
    end
  endfunction

  // MAIN LOOP
  always @(posedge phy_clk) begin
    logic [127:0] row_data;
    logic [15:0]  row_ctrl;
    bit           lost;
    cycle++;
    if (trailer_driven)
      trailer_in_time = $realtime;
    trailer_driven = 0;
    if (link.frames_sent != frames_sent_seen || link.restarts != restarts_seen) begin
      far_acked        = 0;
      far_credits_home = 0;
    end
    frames_sent_seen = link.frames_sent;
    restarts_seen    = link.restarts;

    // lanes in
    if (check_outputs) begin
      if ($isunknown(rx_valid))
        fail($sformatf("phy_tx_valid is %b", rx_valid));
      else if (rx_valid == 4'hF) begin
        if ($isunknown(rx_data) || $isunknown(rx_ctrl))
          fail("phy_tx_data or phy_tx_ctrl unknown while valid");
        else
          check_far_row(rx_data, rx_ctrl);
      end else if (!far_end_resetting)
        fail($sformatf("phy_tx_valid is %b outside a reset", rx_valid));
    end
    // The far end is UP once it sends control words, or once it stops
    // sending INIT words while we are UP.
    rows_since_far_init++;
    if (link.state == LINK_UP && far_init_seen && rows_since_far_init > 2 * INIT_PERIOD_MAX + 4)
      far_end_up = 1;
    if (far_end_resetting) begin
      expect_far_end_down();
      answer_tracked = 0;
    end

    if (in_reset) begin
      tx_valid <= '0;
    end else begin
      if (link.quiet())
        deskew.reset();
      else if (!$isunknown(rx_valid) && !$isunknown(rx_data) && !$isunknown(rx_ctrl)) begin
        int controls_before;
        controls_before = link.controls_received;
        if (deskew.step(rx_valid, rx_data, rx_ctrl, row_data, row_ctrl, lost))
          link.receive_row(row_data, row_ctrl);
        if (lost)
          link.lose_lock();
        if (link.controls_received != controls_before)
          far_end_up = 1;
      end
      link.locked = deskew.locked;
      if (link.restarts != last_restart_count) begin
        last_restart_count = link.restarts;
        to_isp.mark_may_lose();
      end

      // lanes out
      feed_source();
      if (broken_marker && link.tx_frame == null && link.rows_since_marker > 0) begin
        row_t row;
        broken_marker = 0;
        row = marker_row();
        row.data[127:96] = '0;
        row.ctrl[15:12]  = '0;
        send_row(row);
      end else if (!random.chance(stall_percent)) begin
        row_t row;
        row = link.transmit_row();
        row = inject(row);
        if ((control_in_word1 || control_in_word1_hold) && row.kind[0] == WORD_CONTROL && row.kind[1] == WORD_FILLER) begin
          control_in_word1 = 0;
          row = swap_words(row);
        end
        if (continuous_markers)
          row = marker_row();
        for (int position = 0; position < 2; position++)
          if (row.kind[position] == WORD_CONTROL) begin
            logic [63:0] word;
            word = row.data[64*position +: 64];
            last_control_sent_time = $realtime;
            if (word[63:48] == control_crc(word) && link.state == LINK_UP) begin
              control_fields_t fields;
              fields = control_decode(word);
              for (int c = 0; c < 2; c++)
                if (fields.expected[c] != last_expected_sent[c])
                  last_ack_sent_time[c] = $realtime;
              last_expected_sent = fields.expected;
              for (int c = 0; c < 2; c++)
                if (word[c ? 30 : 13])
                  link.watch_nak(c, fields.expected[c]);
            end
          end
        if (shadow_enable)
          shadow.receive_row(row.data, row.ctrl);
        send_row(row);
      end
      drive_lanes();
      drain_sink();
    end
    while (link.started.size() > 0)
      to_isp.issue(link.started.pop_front());
    if (link.state != state_before && link.state != LINK_UP) begin
      far_known_up = 0;
      link.nak_watch = '{0, 0};
    end
    state_before = link.state;

    // A restart drops the rest of an open packet, so a frame that continues
    // a packet we do not hold is always an error.
    if (link.orphans != orphans_seen) begin
      orphans_seen = link.orphans;
      fail("far end sent a frame without start of packet while no packet of its class was open");
    end

    if (link.credit_violations != credit_violations_seen) begin
      credit_violations_seen = link.credit_violations;
      fail($sformatf("far end gave a credit limit more than %0d words ahead", BUFFER_WORDS));
    end

    // anomalies of the far end
    while (link.anomalies.size() > 0) begin
      string text;
      text = link.anomalies.pop_front();
      if (strict && !far_end_resetting)
        fail(text);
    end
    shadow.anomalies.delete();

    // times
    if (link.go_backs[0] + link.go_backs[1] != go_backs_before)
      first_go_back_time = first_go_back_time == 0 ? $realtime : first_go_back_time;
    go_backs_before = link.go_backs[0] + link.go_backs[1];
  end

endmodule
