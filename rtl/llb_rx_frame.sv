// Receive framing: frame checks, sequence and NAK state, and the writes into both receive buffers.
module llb_rx_frame (
  input  logic             clk,
  input  logic             reset,
  input  logic             link_up,
  input  logic             partner_restart,

  // frame words from the gearbox
  input  logic             word_valid,
  input  logic [1:0]       word_kind,
  input  logic             word_lost,
  input  logic [63:0]      word_data,

  // receive buffers
  output logic [1:0]       wr_en,
  output logic [8:0]       wr_addr,
  output logic [63:0]      wr_data,
  output logic [1:0]       commit,
  output logic [10:0]      commit_pointer,
  output logic             rebase,
  output logic [1:0][10:0] rebase_pointer,
  input  logic [1:0][10:0] read_pointer,

  // link control
  output logic [1:0][4:0]  expected_seq,
  output logic [1:0]       nak_request,
  output logic [1:0]       duplicate,
  output logic             stat_crc_error,
  output logic [1:0]       stat_dropped
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_BREAK   = 2'd3;

  // A STAGE: CRC OVER HEADER AND PAYLOAD
  // The last payload word is held back until the trailer gives its byte
  // count, because the CRC covers only its valid bytes.
  logic        a_header;
  logic        a_payload;
  logic [15:0] crc_acc;
  logic [63:0] held_word;
  logic        held_valid;
  logic [5:0]  payload_count;
  logic [15:0] header_crc;
  logic [3:0]  a_crc_count;
  logic [15:0] a_crc_out;
  logic [3:0]  last_count;
  logic [8:0]  trailer_bytes;
  logic [5:0]  trailer_words;
  logic        a_length_ok;

  assign a_header  = word_valid & (word_kind == KIND_HEADER);
  assign a_payload = word_valid & (word_kind == KIND_PAYLOAD);

  assign last_count = (word_data[10:8] == 3'd0) ? 4'd8 : {1'b0, word_data[10:8]};

  // The header has a checker of its own, so that the accumulating one takes
  // only registers and no input mux.
  llb_crc16_64 u_header_crc (
    .crc_in  (16'hFFFF),
    .data    ({8'h00, word_data[63:8]}),
    .count   (4'd7),
    .crc_out (header_crc)
  );

  assign a_crc_count = a_payload ? 4'd8 : last_count;

  llb_crc16_64 u_frame_crc (
    .crc_in  (crc_acc),
    .data    (held_word),
    .count   (a_crc_count),
    .crc_out (a_crc_out)
  );

  // Length: 1 to 34 payload words, 1 to 272 bytes, the word count that the
  // byte count implies, and 272 bytes in every frame but a packet's last.
  assign trailer_bytes = word_data[16:8];
  assign trailer_words = trailer_bytes[8:3] + {5'd0, |trailer_bytes[2:0]};
  assign a_length_ok   = (payload_count != 6'd0)
                       & (payload_count <= 6'd34)
                       & (trailer_words == payload_count)
                       & (trailer_bytes <= 9'd272)
                       & (word_data[17] | (trailer_bytes == 9'd272));

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_acc       <= '0;
      held_word     <= '0;
      held_valid    <= 1'b0;
      payload_count <= '0;
    end
    else if (a_header) begin
      crc_acc       <= header_crc;
      held_valid    <= 1'b0;
      payload_count <= '0;
    end
    else if (a_payload) begin
      if (held_valid) begin
        crc_acc <= a_crc_out;
      end
      held_word  <= word_data;
      held_valid <= 1'b1;
      if (payload_count != 6'd63) begin
        payload_count <= payload_count + 6'd1;
      end
    end
  end

  // B STAGE: TRAILER CRC AND SEQUENCE COMPARE
  logic        b_valid;
  logic [1:0]  b_kind;
  logic        b_lost;
  logic [63:0] b_word;
  logic [15:0] b_crc;
  logic        b_length_ok;
  logic [15:0] b_crc_out;
  logic [4:0]  b_seq_diff;

  // Frame state, kept with the C stage
  logic        frame_open;
  logic        frame_class;
  logic [4:0]  frame_seq;
  logic        frame_sop;
  logic        frame_error;
  logic        frame_nofit;
  logic [8:0]  frame_base;
  logic [10:0] frame_tent;

  logic [1:0][4:0]  expected;
  logic [1:0]       nak_armed;
  logic [1:0]       packet_open;
  logic [1:0]       abort_pending;
  logic [1:0][10:0] write_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid     <= 1'b0;
      b_kind      <= KIND_PAYLOAD;
      b_lost      <= 1'b0;
      b_word      <= '0;
      b_crc       <= '0;
      b_length_ok <= 1'b0;
    end
    else begin
      b_valid     <= word_valid;
      b_kind      <= word_kind;
      b_lost      <= word_lost;
      b_word      <= word_data;
      b_crc       <= held_valid ? a_crc_out : crc_acc;
      b_length_ok <= a_length_ok;
    end
  end

  llb_crc16_64 u_trailer_crc (
    .crc_in  (b_crc),
    .data    ({8'h00, b_word[63:8]}),
    .count   (4'd5),
    .crc_out (b_crc_out)
  );

  // The header has passed the C stage by the time its trailer is here,
  // because a frame that can pass holds at least one payload word.
  assign b_seq_diff = frame_seq - expected[frame_class];

  // C STAGE REGISTERS
  logic        c_valid;
  logic [1:0]  c_kind;
  logic        c_lost;
  logic [63:0] c_word;
  logic        c_crc_ok;
  logic        c_length_ok;
  logic        c_equal;
  logic        c_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid     <= 1'b0;
      c_kind      <= KIND_PAYLOAD;
      c_lost      <= 1'b0;
      c_word      <= '0;
      c_crc_ok    <= 1'b0;
      c_length_ok <= 1'b0;
      c_equal     <= 1'b0;
      c_ahead     <= 1'b0;
    end
    else begin
      c_valid     <= b_valid;
      c_kind      <= b_kind;
      c_lost      <= b_lost;
      c_word      <= b_word;
      c_crc_ok    <= (b_crc_out == b_word[63:48]);
      c_length_ok <= b_length_ok;
      c_equal     <= (b_seq_diff == 5'd0);
      c_ahead     <= ~b_seq_diff[4] & (b_seq_diff != 5'd0);
    end
  end

  // C STAGE: DECISION
  // Frames are taken only in UP, and a partner restart ends the open frame.
  logic       kill;
  logic       c_header;
  logic       c_payload;
  logic       c_trailer;
  logic       c_break;
  logic       closing;
  logic       frame_good;
  logic       close_error;
  logic       close_good;
  logic       continues_packet;
  logic       store;
  logic       skip;
  logic       nofit_drop;
  logic       ahead_drop;
  logic       duplicate_drop;
  logic       want_nak;
  logic       advance;

  assign kill      = partner_restart | ~link_up;
  assign c_header  = c_valid & ~kill & (c_kind == KIND_HEADER);
  assign c_payload = c_valid & ~kill & (c_kind == KIND_PAYLOAD);
  assign c_trailer = c_valid & ~kill & (c_kind == KIND_TRAILER);
  assign c_break   = c_valid & ~kill & (c_kind == KIND_BREAK);

  assign closing     = frame_open & (c_header | c_trailer | c_break);
  assign frame_good  = c_trailer & c_crc_ok & c_length_ok & ~c_lost & ~frame_error;
  assign close_error = closing & ~frame_good;
  assign close_good  = frame_open & frame_good;

  assign continues_packet = frame_sop | packet_open[frame_class];
  assign store          = close_good & c_equal & continues_packet & ~frame_nofit;
  assign skip           = close_good & c_equal & ~continues_packet;
  assign nofit_drop     = close_good & c_equal & continues_packet & frame_nofit;
  assign ahead_drop     = close_good & c_ahead;
  assign duplicate_drop = close_good & ~c_equal & ~c_ahead;
  assign want_nak       = close_error | nofit_drop | ahead_drop;
  assign advance        = store | skip;

  // BUFFER SPACE
  // Pointers count words modulo 2,048, and a pointer is full when it is 512
  // words ahead of the read pointer. Only the low ten bits take part.
  function automatic logic at_limit(logic [9:0] pointer, logic [9:0] read);
    return (pointer[8:0] == read[8:0]) & (pointer[9] != read[9]);
  endfunction

  logic [1:0] base_full;
  logic       tent_full;
  logic       header_class;
  logic       payload_write;

  assign base_full[0] = at_limit(write_base[0][9:0], read_pointer[0][9:0]);
  assign base_full[1] = at_limit(write_base[1][9:0], read_pointer[1][9:0]);
  assign tent_full    = at_limit(frame_tent[9:0], read_pointer[frame_class][9:0]);
  assign header_class = c_word[13];

  assign payload_write = c_payload & frame_open & ~frame_nofit & ~tent_full;

  // ABORT ENTRIES
  // An abort entry waits for space and for a cycle with no frame write.
  logic       frame_write;
  logic [1:0] abort_write;

  assign frame_write    = payload_write | store;
  assign abort_write[0] = abort_pending[0] & ~base_full[0] & ~frame_write;
  assign abort_write[1] = abort_pending[1] & ~base_full[1] & ~frame_write & ~abort_write[0];

  // BUFFER WRITE PORT
  // Descriptor: [8:0] byte count, [9] start of packet, [10] end of packet,
  // [11] abort.
  logic [63:0] descriptor;
  logic [63:0] abort_descriptor;

  assign descriptor       = {52'd0, 1'b0, c_word[17], frame_sop, c_word[16:8]};
  assign abort_descriptor = {52'd0, 1'b1, 11'd0};

  always_comb begin
    wr_en          = 2'b00;
    wr_addr        = frame_tent[8:0];
    wr_data        = c_word;
    commit         = 2'b00;
    commit_pointer = frame_tent;
    if (payload_write) begin
      wr_en[frame_class] = 1'b1;
    end
    else if (store) begin
      wr_en[frame_class]  = 1'b1;
      wr_addr             = frame_base;
      wr_data             = descriptor;
      commit[frame_class] = 1'b1;
    end
    else if (abort_write[0] | abort_write[1]) begin
      wr_en          = abort_write;
      wr_addr        = abort_write[1] ? write_base[1][8:0] : write_base[0][8:0];
      wr_data        = abort_descriptor;
      commit         = abort_write;
      commit_pointer = (abort_write[1] ? write_base[1] : write_base[0]) + 11'd1;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open  <= 1'b0;
      frame_class <= 1'b0;
      frame_seq   <= '0;
      frame_sop   <= 1'b0;
      frame_error <= 1'b0;
      frame_nofit <= 1'b0;
      frame_base  <= '0;
      frame_tent  <= '0;
    end
    else if (kill) begin
      frame_open <= 1'b0;
    end
    else if (c_header) begin
      frame_open  <= 1'b1;
      frame_class <= header_class;
      frame_seq   <= c_word[12:8];
      frame_sop   <= c_word[14];
      frame_error <= 1'b0;
      frame_nofit <= abort_pending[header_class] | base_full[header_class];
      frame_base  <= write_base[header_class][8:0];
      frame_tent  <= write_base[header_class] + 11'd1;
    end
    else if (closing) begin
      frame_open <= 1'b0;
    end
    else if (c_payload && frame_open) begin
      frame_error <= frame_error | c_lost;
      if (payload_write) begin
        frame_tent <= frame_tent + 11'd1;
      end
      else begin
        frame_nofit <= 1'b1;
      end
    end
  end

  // CLASS STATE
  logic restart_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected        <= '0;
      nak_armed       <= 2'b11;
      packet_open     <= 2'b00;
      abort_pending   <= 2'b00;
      write_base      <= '0;
      restart_delayed <= 1'b0;
    end
    else begin
      restart_delayed <= partner_restart;
      for (int c = 0; c < 2; c++) begin
        if (store && frame_class == 1'(c)) begin
          write_base[c] <= frame_tent;
        end
        else if (abort_write[c]) begin
          write_base[c] <= write_base[c] + 11'd1;
        end

        if (partner_restart) begin
          expected[c]      <= '0;
          nak_armed[c]     <= 1'b1;
          packet_open[c]   <= 1'b0;
          abort_pending[c] <= (abort_pending[c] & ~abort_write[c]) | packet_open[c];
        end
        else begin
          if (abort_write[c]) begin
            abort_pending[c] <= 1'b0;
          end
          if (frame_class == 1'(c)) begin
            if (advance) begin
              expected[c]  <= expected[c] + 5'd1;
              nak_armed[c] <= 1'b1;
            end
            else if (want_nak) begin
              nak_armed[c] <= 1'b0;
            end
            if (store) begin
              packet_open[c] <= ~c_word[17];
            end
          end
        end
      end
    end
  end

  // The new credit base counts the words stored and the abort entries still
  // waiting, from the cycle after the restart, when no frame can commit.
  assign rebase            = restart_delayed;
  assign rebase_pointer[0] = write_base[0] + {10'd0, abort_pending[0]};
  assign rebase_pointer[1] = write_base[1] + {10'd0, abort_pending[1]};

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      nak_request    <= 2'b00;
      duplicate      <= 2'b00;
      stat_crc_error <= 1'b0;
      stat_dropped   <= 2'b00;
    end
    else begin
      for (int c = 0; c < 2; c++) begin
        nak_request[c]  <= want_nak & nak_armed[c] & (frame_class == 1'(c));
        duplicate[c]    <= duplicate_drop & (frame_class == 1'(c));
        stat_dropped[c] <= (nofit_drop | ahead_drop | duplicate_drop) & (frame_class == 1'(c));
      end
      stat_crc_error <= close_error;
    end
  end

  assign expected_seq = expected;

endmodule
