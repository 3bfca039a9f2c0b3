`timescale 1ns/1ps

package llb_link_pkg;
  import llb_ref_pkg::*;

  localparam int NAK_FRAMES_MAX = 3;        // frames of a class between a NAK leaving and its replay

  // A data frame as it is kept for replay.
  class llb_frame;
    bit          cls;
    logic [4:0]  seq;
    bit          sop;
    bit          eop;
    int          count;
    logic [63:0] words[$];
    llb_packet   packet;

    function new(bit cls, logic [4:0] seq, bit sop, bit eop, llb_packet packet, int first, int count);
      logic [63:0] payload[$];
      logic [63:0] header;
      logic [63:0] trailer;
      logic [63:0] word;
      this.cls   = cls;
      this.seq   = seq;
      this.sop   = sop;
      this.eop   = eop;
      this.count = count;
      this.packet = packet;
      for (int i = 0; i < count; i += 8) begin
        word = '0;
        for (int b = 0; b < 8 && i + b < count; b++)
          word[8*b +: 8] = packet.bytes[first + i + b];
        payload.push_back(word);
      end
      header  = header_word(seq, cls, sop);
      trailer = trailer_word(count, eop);
      trailer[63:48] = frame_crc(header, payload, count, trailer);
      words.push_back(header);
      foreach (payload[i])
        words.push_back(payload[i]);
      words.push_back(trailer);
    endfunction

    function int payload_words();
      return words.size() - 2;
    endfunction
  endclass

  // An entry of a receive buffer: a stored frame or an abort mark.
  class llb_rx_entry;
    bit           abort;
    bit           sop;
    bit           eop;
    byte unsigned bytes[$];

    function int words();
      return abort ? 1 : (bytes.size() + 7) / 8 + 1;
    endfunction
  endclass

  // One end of the link, as the link rules describe it. The owner calls
  // transmit_row and receive_row once a PHY cycle and moves packets in and out.
  class llb_link_end;
    string name;

    // SETTINGS
    bit link_enable;
    int replay_timeout_rows;          // 0 disables the timer
    int ack_latency_rows;             // delay before a change is advertised
    int init_interval_rows;
    int control_refresh_rows;
    int buffer_words;
    int uncovered_frames[2];          // new frames sent without credit
    int rx_drop_frames;               // received frames ignored as if lost
    int rx_drop_init_seen;            // good INIT words with partner seen ignored
    int nak_reaction_rows;            // delay from a NAK received to its replay
    int answer_gap_rows;              // least spacing of INIT answers sent in UP
    int enable_delay_rows;            // filler rows after link enable returns to 1
    bit send_init_now;                // one INIT word with partner seen while UP
    bit send_init_restart;            // and with the restart flag set

    // LINK STATE
    link_state_e state;
    bit          locked;
    bit          restart_flag;
    bit          partner_seen;
    bit          restart_seen;            // a partner restart was applied in this visit
    bit          restart_applied;
    bit          disabled;                // in DOWN by link enable
    int          enable_wait;
    int          quiet_rows;              // filler rows left after a core reset
    bit          control_now;             // a control word is due on reaching UP
    bit          init_answer_pending;
    int          rows_since_marker;
    int          rows_since_init;
    int          rows_since_control;
    int          rows_since_answer;
    longint      row_count;

    // TRANSMIT
    llb_packet tx_packets[2][$];
    int        tx_offset[2];
    llb_frame  slot[2][16];
    int        oldest[2];
    int        next_new[2];
    int        next_send[2];
    int        partner_limit[2];
    int        credits_sent[2];
    int        timer[2];
    longint    nak_replay_row[2];       // row at which a received NAK replays, 0 for none
    bit        replay_request[2];       // held until the frame on the wire ends
    int        rr_replay;
    int        rr_new;
    llb_frame  tx_frame;
    int        tx_word;
    bit        acked_open[2];         // the partner has stored part of our open packet
    llb_packet started[$];            // packets whose first frame has been built

    // RECEIVE
    int          expected[2];
    bit          nak_pending[2];
    bit          nak_blocked[2];
    bit          duplicate_pending;
    bit          rx_open[2];
    llb_rx_entry rx_buffer[2][$];
    int          rx_read_offset[2];
    int          held[2];
    int          limit[2];
    logic [31:0] advertised[$];
    int          shown_expected[2];
    int          shown_limit[2];
    int          sent_expected[2];
    int          sent_limit[2];
    bit          rx_in_frame;
    bit          rx_frame_ignored;
    logic [63:0] rx_header;
    logic [63:0] rx_payload[$];

    // COUNTERS
    int crc_errors;
    int naks_sent;
    int nak_decisions;
    int replays;
    int timeouts;
    int restarts;
    int lock_losses;
    int dropped;
    int orphans;
    int credit_violations;
    int go_backs[2];
    int last_rx_seq[2];

    // NAK TO REPLAY
    // Set when a good NAK leaves for the far end, cleared by the frame that
    // the NAK names. Only the frames already on their way and one more may
    // come between, so a class that keeps sending new frames fails.
    bit nak_watch[2];
    int nak_watch_seq[2];
    int nak_watch_frames[2];              // other frames of the class since the NAK
    int nak_watch_frames_max;             // most in one wait, over the run
    int controls_received;
    int naks_received;
    int naks_words_received;
    int frames_sent;
    longint payload_bytes_stored;
    longint payload_bytes_acked;
    string anomalies[$];

    function new(string name);
      this.name            = name;
      link_enable          = 1;
      replay_timeout_rows  = 1024;
      ack_latency_rows     = 0;
      init_interval_rows   = INIT_INTERVAL_ROWS;
      control_refresh_rows = CONTROL_KEEPALIVE;
      answer_gap_rows      = CONTROL_GAP_MAX;
      buffer_words         = BUFFER_WORDS;
      core_reset();
    endfunction

    function void anomaly(string text);
      anomalies.push_back($sformatf("%s: %s", name, text));
    endfunction

    // RESETS
    function void core_reset();
      state               = LINK_DOWN;
      locked              = 0;
      restart_flag        = 1;
      partner_seen        = 0;
      restart_seen        = 0;
      restart_applied     = 0;
      disabled            = 0;
      quiet_rows          = QUIET_ROWS;
      control_now         = 0;
      init_answer_pending = 0;
      send_init_now       = 0;
      send_init_restart   = 0;
      rows_since_marker   = MARKER_PERIOD_TRAIN;
      rows_since_init     = 0;
      rows_since_control  = 0;
      rows_since_answer   = CONTROL_GAP_MAX;
      tx_frame            = null;
      rr_replay           = 0;
      rr_new              = 0;
      duplicate_pending   = 0;
      rx_in_frame         = 0;
      advertised.delete();
      for (int c = 0; c < 2; c++) begin
        tx_packets[c].delete();
        tx_offset[c]      = 0;
        for (int s = 0; s < 16; s++)
          slot[c][s] = null;
        oldest[c]         = 0;
        next_new[c]       = 0;
        next_send[c]      = 0;
        partner_limit[c]  = 0;
        credits_sent[c]   = 0;
        timer[c]          = 0;
        nak_replay_row[c] = 0;
        replay_request[c] = 0;
        acked_open[c]     = 0;
        expected[c]       = 0;
        nak_pending[c]    = 0;
        nak_blocked[c]    = 0;
        rx_open[c]        = 0;
        rx_buffer[c].delete();
        rx_read_offset[c] = 0;
        held[c]           = 0;
        limit[c]          = BUFFER_WORDS;
        shown_expected[c] = 0;
        shown_limit[c]    = BUFFER_WORDS;
        sent_expected[c]  = 0;
        sent_limit[c]     = BUFFER_WORDS;
        last_rx_seq[c]    = 31;
      end
      crc_errors    = 0;
      naks_sent     = 0;
      replays       = 0;
      restarts      = 0;
      lock_losses   = 0;
      dropped       = 0;
    endfunction

    // A PHY reset or a loss of lock keeps sequence, credit and buffer state.
    function void go_down();
      state       = LINK_DOWN;
      locked      = 0;
      tx_frame    = null;
      rx_in_frame = 0;
    endfunction

    // After a core reset the receive lanes are ignored until the quiet period ends.
    function bit quiet();
      return quiet_rows > 0;
    endfunction

    function void lose_lock();
      if (state != LINK_DOWN || locked)
        lock_losses++;
      go_down();
    endfunction

    // Restart announced by the partner in INIT.
    function void apply_partner_restart();
      restarts++;
      restart_seen = 1;
      tx_frame = null;
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < 16; s++)
          slot[c][s] = null;
        oldest[c]       = 0;
        next_new[c]     = 0;
        next_send[c]    = 0;
        credits_sent[c] = 0;
        timer[c]        = 0;
        nak_replay_row[c] = 0;
        replay_request[c] = 0;
        acked_open[c]   = 0;
        if (tx_offset[c] > 0) begin
          void'(tx_packets[c].pop_front());
          tx_offset[c] = 0;
        end
        expected[c]    = 0;
        nak_pending[c] = 0;
        nak_blocked[c] = 0;
        last_rx_seq[c] = 31;
        if (rx_open[c]) begin
          llb_rx_entry entry;
          entry       = new();
          entry.abort = 1;
          rx_buffer[c].push_back(entry);
          held[c]++;
          rx_open[c]  = 0;
        end
        limit[c] = (BUFFER_WORDS - held[c]) & (CREDIT_MODULO - 1);
      end
      duplicate_pending = 0;
      rx_in_frame       = 0;
      flush_advertised();
    endfunction

    function void flush_advertised();
      advertised.delete();
      for (int c = 0; c < 2; c++) begin
        shown_expected[c] = expected[c];
        shown_limit[c]    = limit[c];
      end
    endfunction

    // STATE
    function void enter_init();
      state               = LINK_INIT;
      partner_seen        = 0;
      restart_seen        = 0;
      restart_applied     = 0;
      init_answer_pending = 0;
      rows_since_init     = init_interval_rows;
    endfunction

    function void enter_up(control_fields_t fields);
      state = LINK_UP;
      // A NAK sent while the partner was out of UP is lost, so the NAK state
      // starts afresh and the first frame ahead is NAKed again.
      for (int c = 0; c < 2; c++) begin
        void'(apply_ack(c, fields.expected[c], 1));
        check_limit(c, fields.limit[c]);
        partner_limit[c] = fields.limit[c];
        next_send[c]     = oldest[c];
        timer[c]         = 0;
        nak_blocked[c]   = 0;
      end
      rows_since_answer  = CONTROL_GAP_MAX;
      control_now        = 1;
      flush_advertised();
    endfunction

    function int marker_period();
      return state == LINK_UP ? MARKER_PERIOD_UP : MARKER_PERIOD_TRAIN;
    endfunction

    // The partner has stored part of a packet of class c and cannot have
    // stored its end: no frame sent since the last acknowledged one ends it.
    function bit surely_open_at_partner(int c);
      if (!acked_open[c])
        return 0;
      for (int i = 0; i < outstanding(c); i++) begin
        llb_frame frame;
        frame = slot[c][(oldest[c] + i) % 16];
        if (frame != null && frame.eop)
          return 0;
      end
      return 1;
    endfunction

    function int outstanding(int c);
      return seq_distance(oldest[c], next_new[c]);
    endfunction

    // TRANSMIT
    function row_t transmit_row();
      row_t row;
      bit   control_used;
      row_count++;

      if (!link_enable && state != LINK_DOWN) begin
        go_down();
        disabled    = 1;
        enable_wait = enable_delay_rows;
      end
      if (quiet_rows > 0) begin
        quiet_rows--;
        return filler_row();
      end
      if (state == LINK_DOWN && link_enable && disabled && enable_wait > 0) begin
        enable_wait--;
        return filler_row();
      end
      if (state == LINK_DOWN && link_enable) begin
        state    = LINK_TRAIN;
        disabled = 0;
      end
      if (state == LINK_TRAIN && locked)
        enter_init();

      rows_since_marker++;
      rows_since_init++;
      rows_since_control++;
      rows_since_answer++;
      advertise();
      if (state == LINK_UP)
        run_timers();

      if (state == LINK_DOWN)
        return filler_row();
      if (tx_frame == null && rows_since_marker >= marker_period()) begin
        rows_since_marker = 0;
        return marker_row();
      end

      control_used = 0;
      row = '0;
      for (int position = 0; position < 2; position++) begin
        logic [63:0] word;
        logic [7:0]  flags;
        logic [2:0]  kind;
        bit          cls;
        fill_word(position, control_used, word, flags, kind, cls);
        row.data[64*position +: 64] = word;
        row.ctrl[8*position +: 8]   = flags;
        row.kind[position]          = kind;
        row.cls[position]           = cls;
      end
      return row;
    endfunction

    function void fill_word(int position, ref bit control_used, output logic [63:0] word,
                            output logic [7:0] flags, output logic [2:0] kind, output bit cls);
      cls = 0;
      if (tx_frame != null) begin
        int last;
        last = tx_frame.words.size() - 1;
        word  = tx_frame.words[tx_word];
        flags = (tx_word == 0 || tx_word == last) ? 8'h01 : 8'h00;
        kind  = tx_word == 0 ? WORD_HEADER : (tx_word == last ? WORD_TRAILER : WORD_PAYLOAD);
        cls   = tx_frame.cls;
        tx_word++;
        if (tx_word > last)
          tx_frame = null;
        return;
      end
      if (!control_used && control_due(word, kind)) begin
        control_used = 1;
        flags = 8'h01;
        return;
      end
      if (position == 0 && state == LINK_UP && pick_frame()) begin
        word  = tx_frame.words[0];
        flags = 8'h01;
        kind  = WORD_HEADER;
        cls   = tx_frame.cls;
        tx_word = 1;
        return;
      end
      word  = filler_word();
      flags = 8'h01;
      kind  = WORD_FILLER;
    endfunction

    function control_fields_t current_fields(bit use_shown);
      control_fields_t fields;
      fields = '0;
      for (int c = 0; c < 2; c++) begin
        fields.expected[c] = use_shown ? shown_expected[c] : expected[c];
        fields.limit[c]    = use_shown ? shown_limit[c] : limit[c];
      end
      return fields;
    endfunction

    function bit control_due(output logic [63:0] word, output logic [2:0] kind);
      control_fields_t fields;
      bit changed;
      word = '0;
      kind = WORD_FILLER;
      if (state == LINK_INIT) begin
        if (rows_since_init < init_interval_rows)
          return 0;
        fields              = current_fields(0);
        fields.restart      = restart_flag;
        fields.seen         = partner_seen;
        fields.restart_seen = restart_seen;
        word = control_word(fields, 1);
        kind = WORD_INIT;
        rows_since_init = 0;
        return 1;
      end
      if (state != LINK_UP)
        return 0;

      // An answer in UP leaves the control-word spacing and fields alone.
      if (init_answer_pending || send_init_now) begin
        fields         = current_fields(1);
        fields.restart = send_init_now & send_init_restart;
        fields.seen    = 1;
        init_answer_pending = 0;
        send_init_now       = 0;
        word = control_word(fields, 1);
        kind = WORD_INIT;
        return 1;
      end

      changed = duplicate_pending || control_now;
      for (int c = 0; c < 2; c++)
        changed |= shown_expected[c] != sent_expected[c] || shown_limit[c] != sent_limit[c];
      if (!(nak_pending[0] || nak_pending[1])
          && !(changed && rows_since_control >= CONTROL_GAP_MIN)
          && rows_since_control < control_refresh_rows)
        return 0;
      fields = current_fields(1);
      for (int c = 0; c < 2; c++) begin
        fields.nak[c]  = nak_pending[c];
        nak_pending[c] = 0;
      end
      naks_sent += fields.nak != 2'b00;
      duplicate_pending = 0;
      control_now       = 0;
      for (int c = 0; c < 2; c++) begin
        sent_expected[c] = fields.expected[c];
        sent_limit[c]    = fields.limit[c];
      end
      word = control_word(fields, 0);
      kind = WORD_CONTROL;
      rows_since_control = 0;
      return 1;
    endfunction

    // Changes reach control words after the set acknowledgement latency.
    function void advertise();
      logic [31:0] snapshot;
      snapshot = {expected[0][4:0], expected[1][4:0], limit[0][10:0], limit[1][10:0]};
      advertised.push_back(snapshot);
      while (advertised.size() > ack_latency_rows) begin
        snapshot = advertised.pop_front();
        shown_expected[0] = snapshot[31:27];
        shown_expected[1] = snapshot[26:22];
        shown_limit[0]    = snapshot[21:11];
        shown_limit[1]    = snapshot[10:0];
      end
    endfunction

    // Replay requests wait for the frame on the wire to end and merge.
    function void run_timers();
      for (int c = 0; c < 2; c++) begin
        if (nak_replay_row[c] != 0 && row_count >= nak_replay_row[c]) begin
          nak_replay_row[c] = 0;
          replay_request[c] = 1;
        end
        if (outstanding(c) == 0)
          timer[c] = 0;
        else begin
          timer[c]++;
          if (timer[c] >= replay_timeout_rows && replay_timeout_rows > 0) begin
            timeouts++;
            timer[c]          = 0;
            replay_request[c] = 1;
          end
        end
        if (replay_request[c] && tx_frame == null) begin
          replay_request[c] = 0;
          if (outstanding(c) > 0)
            start_replay(c);
        end
      end
    endfunction

    function void start_replay(int c);
      next_send[c] = oldest[c];
      timer[c]     = 0;
      replays++;
    endfunction

    function int frame_payload_words(int c);
      int remaining;
      remaining = tx_packets[c][0].bytes.size() - tx_offset[c];
      if (remaining > FRAME_BYTES_MAX)
        remaining = FRAME_BYTES_MAX;
      return (remaining + 7) / 8;
    endfunction

    function bit can_send_new(int c);
      int words;
      if (tx_packets[c].size() == 0)
        return 0;
      if (outstanding(c) >= WINDOW_FRAMES)
        return 0;
      words = frame_payload_words(c);
      if (uncovered_frames[c] > 0)
        return 1;
      return covered(c, words);
    endfunction

    // The difference counts as credit only up to a whole buffer; above that
    // it is a deficit left by a waiting abort entry.
    function bit covered(int c, int words);
      int difference;
      difference = (partner_limit[c] - credits_sent[c]) & (CREDIT_MODULO - 1);
      return difference >= words + 1 && difference <= BUFFER_WORDS;
    endfunction

    function bit pick_frame();
      for (int i = 0; i < 2; i++) begin
        int c;
        c = rr_replay ^ i;
        if (next_send[c] != next_new[c]) begin
          tx_frame     = slot[c][next_send[c] % 16];
          next_send[c] = (next_send[c] + 1) % SEQ_MODULO;
          rr_replay    = c ^ 1;
          return 1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        int c;
        c = rr_new ^ i;
        if (can_send_new(c)) begin
          build_frame(c);
          rr_new = c ^ 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function void build_frame(int c);
      llb_packet packet;
      llb_frame  frame;
      int        length;
      bit        sop;
      bit        eop;
      packet = tx_packets[c][0];
      length = packet.bytes.size() - tx_offset[c];
      if (length > FRAME_BYTES_MAX)
        length = FRAME_BYTES_MAX;
      sop = tx_offset[c] == 0;
      eop = tx_offset[c] + length == packet.bytes.size();
      frame = new(c, next_new[c][4:0], sop, eop, packet, tx_offset[c], length);
      if (sop) begin
        started.push_back(packet);
      end
      tx_offset[c] += length;
      if (eop) begin
        void'(tx_packets[c].pop_front());
        tx_offset[c] = 0;
      end
      if (!covered(c, frame.payload_words()))
        uncovered_frames[c]--;
      if (outstanding(c) == 0)
        timer[c] = 0;
      slot[c][next_new[c] % 16] = frame;
      next_new[c]     = (next_new[c] + 1) % SEQ_MODULO;
      next_send[c]    = next_new[c];
      credits_sent[c] = (credits_sent[c] + frame.payload_words() + 1) % CREDIT_MODULO;
      tx_frame        = frame;
      frames_sent++;
    endfunction

    // An acknowledgement outside the outstanding range is ignored.
    function bit apply_ack(int c, int acked, bit check);
      int distance;
      int span;
      int pending;
      distance = seq_distance(oldest[c], acked);
      span     = outstanding(c);
      if (distance > span) begin
        if (check)
          anomaly($sformatf("class %0d acknowledgement %0d outside %0d..%0d", c, acked, oldest[c], next_new[c]));
        return 0;
      end
      if (distance == 0)
        return 0;
      pending = seq_distance(oldest[c], next_send[c]);
      for (int i = 0; i < distance; i++) begin
        llb_frame frame;
        frame = slot[c][(oldest[c] + i) % 16];
        if (frame != null) begin
          payload_bytes_acked += frame.count;
          if (frame.eop)
            acked_open[c] = 0;
          else
            acked_open[c] = 1;
        end
        slot[c][(oldest[c] + i) % 16] = null;
      end
      oldest[c] = acked;
      if (pending < distance)
        next_send[c] = acked;
      timer[c] = 0;
      return 1;
    endfunction

    // RECEIVE
    function void receive_row(logic [127:0] data, logic [15:0] ctrl);
      if (is_marker_row(data, ctrl)) begin
        if (rx_in_frame && state == LINK_UP)
          anomaly("marker row inside a frame");
        return;
      end
      receive_word(data[63:0], ctrl[7:0], 0);
      receive_word(data[127:64], ctrl[15:8], 1);
    endfunction

    function void receive_word(logic [63:0] word, logic [7:0] flags, int position);
      logic [2:0] kind;
      kind = classify_word(word, flags);
      if (rx_in_frame) begin
        if (kind == WORD_PAYLOAD) begin
          rx_payload.push_back(word);
          return;
        end
        if (kind == WORD_TRAILER) begin
          rx_in_frame = 0;
          finish_frame(word);
          return;
        end
        rx_in_frame = 0;
        frame_error($sformatf("frame cut by word %016x flags %02x", word, flags));
      end
      case (kind)
        WORD_HEADER: begin
          if (position != 0 && state == LINK_UP)
            anomaly("header in word 1 of a row");
          rx_in_frame      = 1;
          rx_header        = word;
          rx_frame_ignored = 0;
          rx_payload.delete();
          note_sequence(word[13], word[12:8]);
          if (rx_drop_frames > 0 && state == LINK_UP) begin
            rx_drop_frames--;
            rx_frame_ignored = 1;
          end
        end
        WORD_CONTROL: receive_control(word);
        WORD_INIT:    receive_init(word);
        WORD_FILLER:  ;
        WORD_PAYLOAD: if (state == LINK_UP) anomaly("payload word outside a frame");
        WORD_TRAILER: if (state == LINK_UP) anomaly("trailer outside a frame");
        default: begin
          anomaly($sformatf("symbol error word %016x flags %02x", word, flags));
          if (flags[0] && (word[7:0] == SYMBOL_CONTROL || word[7:0] == SYMBOL_INIT))
            crc_errors++;
        end
      endcase
    endfunction

    function void watch_nak(int c, int seq);
      if (nak_watch[c] && nak_watch_seq[c] == seq)
        return;
      nak_watch[c]        = 1;
      nak_watch_seq[c]    = seq;
      nak_watch_frames[c] = 0;
    endfunction

    function void note_sequence(bit c, int seq);
      if (state != LINK_UP)
        return;
      if (nak_watch[c] && seq == nak_watch_seq[c])
        nak_watch[c] = 0;
      else if (nak_watch[c]) begin
        nak_watch_frames[c]++;
        if (nak_watch_frames[c] > nak_watch_frames_max)
          nak_watch_frames_max = nak_watch_frames[c];
        if (nak_watch_frames[c] > NAK_FRAMES_MAX) begin
          fail($sformatf("%s: class %0d sent %0d other frames after a NAK for sequence %0d, without replaying it",
                         name, c, nak_watch_frames[c], nak_watch_seq[c]));
          nak_watch[c] = 0;
        end
      end
      if (seq_distance(last_rx_seq[c] + 1, seq) >= WINDOW_FRAMES)
        go_backs[c]++;
      last_rx_seq[c] = seq;
    endfunction

    function void nak(int c);
      if (nak_blocked[c])
        return;
      nak_pending[c] = 1;
      nak_blocked[c] = 1;
      nak_decisions++;
    endfunction

    function void frame_error(string text);
      if (state != LINK_UP)
        return;
      if (rx_frame_ignored)
        return;
      crc_errors++;
      nak(rx_header[13]);
      anomaly(text);
    endfunction

    function void finish_frame(logic [63:0] trailer);
      int          count;
      int          c;
      int          seq;
      int          distance;
      int          need;
      bit          sop;
      bit          eop;
      logic [15:0] crc;
      llb_rx_entry entry;
      if (state != LINK_UP || rx_frame_ignored)
        return;
      c     = rx_header[13];
      seq   = rx_header[12:8];
      sop   = rx_header[14];
      count = trailer[16:8];
      eop   = trailer[17];
      crc   = frame_crc(rx_header, rx_payload, count, trailer);
      if (count < 1 || count > FRAME_BYTES_MAX || rx_payload.size() != (count + 7) / 8
          || (!eop && count != FRAME_BYTES_MAX)) begin
        frame_error($sformatf("class %0d seq %0d length error, count %0d with %0d words", c, seq, count, rx_payload.size()));
        return;
      end
      if (crc != trailer[63:48]) begin
        frame_error($sformatf("class %0d seq %0d CRC %04x, expected %04x", c, seq, trailer[63:48], crc));
        return;
      end

      distance = seq_distance(expected[c], seq);
      if (distance >= WINDOW_FRAMES) begin
        dropped++;
        duplicate_pending = 1;
        return;
      end
      if (distance != 0) begin
        dropped++;
        nak(c);
        return;
      end
      if (!sop && !rx_open[c]) begin
        orphans++;
        anomaly($sformatf("class %0d seq %0d continues a packet that is not open", c, seq));
        expected[c]    = (expected[c] + 1) % SEQ_MODULO;
        nak_blocked[c] = 0;
        return;
      end
      need = rx_payload.size() + 1;
      if (held[c] + need > buffer_words) begin
        dropped++;
        nak(c);
        anomaly($sformatf("class %0d seq %0d does not fit, %0d words held", c, seq, held[c]));
        return;
      end
      if (sop && rx_open[c])
        anomaly($sformatf("class %0d seq %0d starts a packet while one is open", c, seq));
      entry     = new();
      entry.sop = sop;
      entry.eop = eop;
      for (int i = 0; i < count; i++)
        entry.bytes.push_back(rx_payload[i / 8][8 * (i % 8) +: 8]);
      rx_buffer[c].push_back(entry);
      held[c] += need;
      rx_open[c]     = !eop;
      expected[c]    = (expected[c] + 1) % SEQ_MODULO;
      nak_blocked[c] = 0;
      nak_pending[c] = 0;
      payload_bytes_stored += count;
    endfunction

    // A limit more than a whole buffer ahead of the words sent is never right.
    function void check_limit(int c, int value);
      if (credit_difference(value, credits_sent[c]) > BUFFER_WORDS) begin
        credit_violations++;
        anomaly($sformatf("class %0d credit limit %0d with %0d words sent", c, value, credits_sent[c]));
      end
    endfunction

    function void receive_control(logic [63:0] word);
      control_fields_t fields;
      if (word[63:48] != control_crc(word)) begin
        crc_errors++;
        anomaly($sformatf("control word %016x CRC error", word));
        return;
      end
      if (state != LINK_UP)
        return;
      fields = control_decode(word);
      controls_received++;
      naks_words_received += fields.nak != 2'b00;
      for (int c = 0; c < 2; c++) begin
        void'(apply_ack(c, fields.expected[c], 1));
        check_limit(c, fields.limit[c]);
        partner_limit[c] = fields.limit[c];
        if (fields.nak[c]) begin
          naks_received++;
          if (nak_reaction_rows == 0)
            replay_request[c] = 1;
          else if (nak_replay_row[c] == 0)
            nak_replay_row[c] = row_count + nak_reaction_rows;
        end
      end
    endfunction

    function void receive_init(logic [63:0] word);
      control_fields_t fields;
      bit              flag_before;
      if (word[63:48] != control_crc(word)) begin
        crc_errors++;
        anomaly($sformatf("INIT word %016x CRC error", word));
        return;
      end
      if (state != LINK_INIT && state != LINK_UP)
        return;
      fields = control_decode(word);
      if (fields.nak != 2'b00)
        anomaly("INIT word with a NAK flag");
      if (fields.seen && rx_drop_init_seen > 0) begin
        rx_drop_init_seen--;
        return;
      end

      // Answers may be spaced, so two ends that are both UP do not keep
      // answering each other's answers.
      if (state == LINK_UP) begin
        if (fields.seen) begin
          if (rows_since_answer >= answer_gap_rows) begin
            init_answer_pending = 1;
            rows_since_answer   = 0;
          end
          return;
        end
        enter_init();
      end

      // The word that opens a visit to INIT counts as received in it.
      partner_seen = 1;
      if (fields.restart && !restart_applied) begin
        restart_applied = 1;
        apply_partner_restart();
      end
      flag_before = restart_flag;
      if (fields.restart_seen)
        restart_flag = 0;
      if (fields.seen && !fields.restart && !flag_before)
        enter_up(fields);
    endfunction

    // RECEIVE BUFFER READ
    function bit rx_has_word(int c);
      return rx_buffer[c].size() > 0;
    endfunction

    // Takes the next word of class c; the descriptor is freed with the first.
    function void rx_take_word(int c, output logic [63:0] data, output logic [7:0] keep,
                               output bit last, output bit error, output bit first);
      llb_rx_entry entry;
      int          offset;
      int          bytes;
      entry  = rx_buffer[c][0];
      offset = rx_read_offset[c];
      first  = offset == 0;
      data   = '0;
      keep   = '0;
      error  = entry.abort;
      if (entry.abort) begin
        last = 1;
        void'(rx_buffer[c].pop_front());
        release_words(c, 1);
        return;
      end
      bytes = entry.bytes.size() - offset;
      if (bytes > 8)
        bytes = 8;
      for (int b = 0; b < bytes; b++) begin
        data[8*b +: 8] = entry.bytes[offset + b];
        keep[b]        = 1;
      end
      release_words(c, first ? 2 : 1);
      rx_read_offset[c] += bytes;
      last = 0;
      if (rx_read_offset[c] >= entry.bytes.size()) begin
        last = entry.eop;
        void'(rx_buffer[c].pop_front());
        rx_read_offset[c] = 0;
      end
    endfunction

    function bit rx_entry_starts_packet(int c);
      return rx_read_offset[c] == 0 && rx_buffer[c].size() > 0 && rx_buffer[c][0].sop && !rx_buffer[c][0].abort;
    endfunction

    function void release_words(int c, int words);
      held[c] -= words;
      limit[c] = (limit[c] + words) % CREDIT_MODULO;
    endfunction

    // Shadow use: take frames as a receiver in UP from a known sequence.
    function void sync_receiver(int expected0, int expected1);
      state          = LINK_UP;
      expected[0]    = expected0;
      expected[1]    = expected1;
      rx_in_frame    = 0;
      for (int c = 0; c < 2; c++) begin
        rx_open[c]     = 0;
        nak_blocked[c] = 0;
        nak_pending[c] = 0;
      end
    endfunction

  endclass

endpackage
