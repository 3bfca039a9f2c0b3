// Receive gearbox: rows to frame words, with control and INIT words taken from either half.
module llb_rx_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [15:0]  row_ctrl,
  output logic         ctl_valid,
  output logic         ctl_is_init,
  output logic [63:0]  ctl_word,
  output logic         ctl_error,      // control or INIT word with a CRC or symbol error
  output logic         word_valid,
  output logic [1:0]   word_kind,
  output logic         word_lost,      // words were dropped ahead of this one
  output logic [63:0]  word_data
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_BREAK   = 2'd3;

  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  // WORD DECODE
  logic [1:0][63:0] half_word;
  logic [1:0][7:0]  half_flags;
  logic [1:0][15:0] half_crc;
  logic [1:0]       half_symbol_ok;
  logic [1:0]       half_control;
  logic [1:0]       half_init;
  logic [1:0]       half_ctl_good;
  logic [1:0]       half_ctl_bad;
  logic [1:0][1:0]  half_kind;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_word[h]  = row_data[64*h +: 64];
    assign half_flags[h] = row_ctrl[8*h +: 8];

    assign half_symbol_ok[h] = half_flags[h][0] & ~|half_flags[h][7:1];
    assign half_control[h]   = half_flags[h][0] & (half_word[h][7:0] == SYMBOL_CONTROL);
    assign half_init[h]      = half_flags[h][0] & (half_word[h][7:0] == SYMBOL_INIT);

    llb_crc16_64 u_ctl_crc (
      .crc_in  (16'hFFFF),
      .data    ({8'h00, half_word[h][63:8]}),
      .count   (4'd5),
      .crc_out (half_crc[h])
    );

    assign half_ctl_good[h] = (half_control[h] | half_init[h]) & half_symbol_ok[h] & (half_crc[h] == half_word[h][63:48]);
    assign half_ctl_bad[h]  = (half_control[h] | half_init[h]) & ~(half_symbol_ok[h] & (half_crc[h] == half_word[h][63:48]));

    always_comb begin
      if (half_flags[h] == 8'h00) begin
        half_kind[h] = KIND_PAYLOAD;
      end
      else if (half_symbol_ok[h] && half_word[h][7:0] == SYMBOL_HEADER) begin
        half_kind[h] = KIND_HEADER;
      end
      else if (half_symbol_ok[h] && half_word[h][7:0] == SYMBOL_TRAILER) begin
        half_kind[h] = KIND_TRAILER;
      end
      else begin
        half_kind[h] = KIND_BREAK;
      end
    end
  end

  // CONTROL WORD OUTPUT
  // A row holds at most one control or INIT word. Should both halves hold a
  // good one, the second is taken because it was sent later.
  logic ctl_found;
  logic ctl_half;

  assign ctl_found = row_valid & (|half_ctl_good);
  assign ctl_half  = half_ctl_good[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_valid   <= 1'b0;
      ctl_is_init <= 1'b0;
      ctl_word    <= '0;
      ctl_error   <= 1'b0;
    end
    else begin
      ctl_valid <= ctl_found;
      ctl_error <= row_valid & (|half_ctl_bad);
      if (ctl_found) begin
        ctl_is_init <= half_init[ctl_half];
        ctl_word    <= half_word[ctl_half];
      end
    end
  end

  // FRAME WORD SELECTION
  // Headers are always passed on. Other words are passed on only inside a
  // frame, so that fillers and control words between frames take no queue
  // space, while any of them inside a frame still ends it as an error.
  logic       frame_open;
  logic       frame_open_middle;
  logic       frame_open_next;
  logic [1:0] push_half;

  assign push_half[0]      = (half_kind[0] == KIND_HEADER) | frame_open;
  assign frame_open_middle = (half_kind[0] == KIND_HEADER) | (frame_open & (half_kind[0] == KIND_PAYLOAD));
  assign push_half[1]      = (half_kind[1] == KIND_HEADER) | frame_open_middle;
  assign frame_open_next   = (half_kind[1] == KIND_HEADER) | (frame_open_middle & (half_kind[1] == KIND_PAYLOAD));

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
    end
    else if (row_valid) begin
      frame_open <= frame_open_next;
    end
  end

  // WORD QUEUE
  // Four entries take three rows back to back. Rows arrive on about one
  // cycle in four, so the queue never fills in operation. Should it fill,
  // the row is dropped and the next word carries word_lost, which fails the
  // frame.
  localparam int ENTRY_BITS = 67;

  logic [3:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                 head;
  logic [1:0]                 tail;
  logic [2:0]                 count;
  logic [1:0]                 push_count;
  logic                       push_fits;
  logic                       lost_pending;
  logic [ENTRY_BITS-1:0]      first_entry;
  logic [ENTRY_BITS-1:0]      second_entry;
  logic [1:0]                 push_accepted;
  logic                       pop;
  logic [3:0]                 entry_write;
  logic [3:0]                 entry_clk;

  assign pop           = (count != 3'd0);
  assign push_count    = row_valid ? ({1'b0, push_half[0]} + {1'b0, push_half[1]}) : 2'd0;
  assign push_fits     = ({1'b0, push_count} + count - {2'b00, pop}) <= 3'd4;
  assign push_accepted = push_fits ? push_count : 2'd0;

  assign first_entry  = push_half[0] ? {lost_pending, half_kind[0], half_word[0]} : {lost_pending, half_kind[1], half_word[1]};
  assign second_entry = {1'b0, half_kind[1], half_word[1]};

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_write[i] = ((push_accepted != 2'd0) & (tail == 2'(i))) | ((push_accepted == 2'd2) & (2'(tail + 2'd1) == 2'(i)));

    llb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i] | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      if (reset) begin
        stored <= '0;
      end
      else if (tail == 2'(i)) begin
        stored <= first_entry;
      end
      else begin
        stored <= second_entry;
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      lost_pending <= 1'b0;
    end
    else begin
      tail  <= tail + push_accepted;
      head  <= head + {1'b0, pop};
      count <= count + {1'b0, push_accepted} - {2'b00, pop};
      if (push_count != 2'd0) begin
        lost_pending <= ~push_fits;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_kind  <= KIND_PAYLOAD;
      word_lost  <= 1'b0;
      word_data  <= '0;
    end
    else begin
      word_valid <= pop;
      {word_lost, word_kind, word_data} <= entry[head];
    end
  end

endmodule
