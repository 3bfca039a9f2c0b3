// Transmit framer: cuts camera packets into frames and writes them to the replay buffer.
module llb_tx_frame (
  input  logic             clk,
  input  logic             reset,

  // camera words
  input  logic             in_valid,
  output logic             in_pop,
  input  logic [63:0]      in_data,
  input  logic [7:0]       in_keep,
  input  logic             in_last,
  input  logic             in_tc,

  // replay window of each class
  input  logic [1:0]       slot_free,
  input  logic [1:0][4:0]  write_seq,
  input  logic             partner_restart,

  // replay buffer write, one enable per class and bank
  output logic [1:0][4:0]  wr_en,
  output logic [6:0]       wr_addr,
  output logic [63:0]      wr_data,

  // frame complete
  output logic [1:0]       commit,
  output logic [5:0]       commit_length
);

  localparam logic [7:0] SymbolHeader  = 8'hFB;
  localparam logic [7:0] SymbolTrailer = 8'hFD;
  localparam int         MaxPayload    = 34;

  typedef enum logic [2:0] {
    IDLE,
    PAYLOAD,
    TRAILER,
    GAP,
    DROP
  } state_t;

  state_t      state;
  logic        in_packet;          // a packet's first word is taken, its last is not
  logic        packet_class;
  logic        frame_class;
  logic [3:0]  frame_slot;
  logic [4:0]  bank;               // one-hot bank of the next word
  logic [2:0]  offset;             // row within the slot of the next word
  logic [5:0]  payload_count;
  logic [8:0]  byte_count;
  logic [15:0] crc;
  logic        end_of_packet;

  // HEADER
  logic        header_class;
  logic        header_go;
  logic [63:0] header_word;
  logic [15:0] header_crc;

  assign header_class = in_packet ? packet_class : in_tc;
  assign header_go    = (state == IDLE) & in_valid & slot_free[header_class];

  always_comb begin
    header_word        = '0;
    header_word[7:0]   = SymbolHeader;
    header_word[12:8]  = write_seq[header_class];
    header_word[13]    = header_class;
    header_word[14]    = ~in_packet;
  end

  llb_crc16_64 u_header_crc (
    .crc_in  (16'hFFFF),
    .data    (header_word >> 8),
    .count   (4'd7),
    .crc_out (header_crc)
  );

  // PAYLOAD
  // Bytes past the byte count of a packet's last word are sent as zero.
  logic        payload_go;
  logic [3:0]  word_bytes;
  logic [7:0]  byte_valid;
  logic [63:0] payload_word;
  logic [15:0] payload_crc;
  logic        frame_full;

  assign payload_go = (state == PAYLOAD) & in_valid;
  assign frame_full = payload_count == 6'(MaxPayload - 1);

  always_comb begin
    word_bytes = 4'd8;
    if (in_last & (in_keep != 8'h00)) begin
      for (int index = 0; index < 8; index++) begin
        if (in_keep[index]) begin
          word_bytes = 4'(index + 1);
        end
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_byte_valid
    assign byte_valid[index] = 4'(index) < word_bytes;
    assign payload_word[8*index +: 8] = byte_valid[index] ? in_data[8*index +: 8] : 8'h00;
  end

  llb_crc16_64 u_payload_crc (
    .crc_in  (crc),
    .data    (payload_word),
    .count   (word_bytes),
    .crc_out (payload_crc)
  );

  // TRAILER
  logic        trailer_go;
  logic [63:0] trailer_fields;
  logic [15:0] trailer_crc;
  logic [63:0] trailer_word;

  assign trailer_go = state == TRAILER;

  always_comb begin
    trailer_fields       = '0;
    trailer_fields[7:0]  = SymbolTrailer;
    trailer_fields[16:8] = byte_count;
    trailer_fields[17]   = end_of_packet;
  end

  llb_crc16_64 u_trailer_crc (
    .crc_in  (crc),
    .data    (trailer_fields >> 8),
    .count   (4'd5),
    .crc_out (trailer_crc)
  );

  assign trailer_word = {trailer_crc, trailer_fields[47:0]};

  // The window pointer moves in the trailer cycle, so the frame can be
  // scheduled from the next cycle while its trailer is still being written.
  // The trailer is always read last, well after that write.
  assign commit[0]     = trailer_go & ~partner_restart & ~frame_class;
  assign commit[1]     = trailer_go & ~partner_restart & frame_class;
  assign commit_length = payload_count;

  // INPUT POP
  logic drop_go;

  assign drop_go = (state == DROP) & in_valid;
  assign in_pop  = ~partner_restart & (payload_go | drop_go);

  // FRAME STATE
  // After a trailer one cycle is left out, so that the window seen by the
  // next header already counts the frame just committed.
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      in_packet     <= 1'b0;
      packet_class  <= 1'b0;
      frame_class   <= 1'b0;
      frame_slot    <= '0;
      bank          <= 5'b00001;
      offset        <= '0;
      payload_count <= '0;
      byte_count    <= '0;
      crc           <= '0;
      end_of_packet <= 1'b0;
    end
    else if (partner_restart) begin
      state     <= in_packet ? DROP : GAP;
      in_packet <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (header_go) begin
            state         <= PAYLOAD;
            packet_class  <= header_class;
            frame_class   <= header_class;
            frame_slot    <= write_seq[header_class][3:0];
            bank          <= 5'b00010;
            offset        <= '0;
            payload_count <= '0;
            byte_count    <= '0;
            crc           <= header_crc;
          end
        end
        PAYLOAD: begin
          if (payload_go) begin
            bank          <= {bank[3:0], bank[4]};
            offset        <= offset + {2'b00, bank[4]};
            payload_count <= payload_count + 6'd1;
            byte_count    <= byte_count + {5'b00000, word_bytes};
            crc           <= payload_crc;
            in_packet     <= ~in_last;
            if (in_last | frame_full) begin
              state         <= TRAILER;
              end_of_packet <= in_last;
            end
          end
        end
        TRAILER: begin
          state <= GAP;
        end
        GAP: begin
          state <= IDLE;
        end
        DROP: begin
          if (drop_go & in_last) begin
            state <= GAP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUFFER WRITE REGISTER
  logic [4:0]  write_bank;
  logic        write_class;
  logic [6:0]  write_row;
  logic [63:0] write_word;
  logic        write_go;

  always_comb begin
    write_go    = 1'b0;
    write_bank  = bank;
    write_class = frame_class;
    write_row   = {frame_slot, offset};
    write_word  = payload_word;
    if (header_go) begin
      write_go    = 1'b1;
      write_bank  = 5'b00001;
      write_class = header_class;
      write_row   = {write_seq[header_class][3:0], 3'd0};
      write_word  = header_word;
    end
    else if (payload_go) begin
      write_go    = 1'b1;
    end
    else if (trailer_go) begin
      write_go    = 1'b1;
      write_word  = trailer_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en   <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end
    else begin
      wr_en[0] <= (write_go & ~partner_restart & ~write_class) ? write_bank : 5'b00000;
      wr_en[1] <= (write_go & ~partner_restart & write_class) ? write_bank : 5'b00000;
      if (write_go) begin
        wr_addr <= write_row;
        wr_data <= write_word;
      end
    end
  end

endmodule
