// Transmit row scheduler: frame reads from the replay buffers, markers, control words and filler.
module llb_tx_mux #(
  parameter int ROW_SLOTS = 3
) (
  input  logic                    clk,
  input  logic                    reset,

  // link control
  input  logic [1:0]              link_state,
  input  logic                    ctl_pending,
  input  logic [63:0]             ctl_word,
  output logic                    ctl_taken,
  output logic                    row_load,
  input  logic [1:0]              credit_ok,
  output logic [1:0]              new_start,
  output logic [5:0]              start_length,

  // replay state of each class
  input  logic [1:0]              has_replay,
  input  logic [1:0]              has_new,
  input  logic [1:0][3:0]         send_slot,
  input  logic [1:0][5:0]         send_length,
  output logic [1:0]              frame_start,
  output logic [1:0]              issuing,
  output logic [3:0]              issue_slot,

  // replay buffer reads
  output logic                    read_valid,
  output logic                    read_class,
  output logic [2:0]              read_bank,
  output logic [6:0]              read_row,
  input  logic [1:0][4:0][63:0]   read_data,

  // rows to the lane gearbox
  output logic                    row_valid,
  input  logic                    row_ready,
  output logic [127:0]            row_data,
  output logic [15:0]             row_ctrl,
  output logic [1:0]              row_fill
);

  localparam logic [1:0] StateDown = 2'd0;
  localparam logic [1:0] StateUp   = 2'd3;
  localparam logic [7:0] SymbolMarker = 8'hBC;
  localparam int         CountBits = $clog2(ROW_SLOTS + 1);

  logic link_up;

  assign link_up = link_state == StateUp;

  // FRAME ISSUE
  // A frame is chosen only between frames and then read one row per cycle,
  // words 2k and 2k+1 from two banks at once. A row is read only when the
  // row buffer behind the macros has room for it.
  logic                 issue_active;
  logic                 issue_class;
  logic [2:0]           issue_bank;        // bank of word 0 of the next row
  logic [2:0]           issue_offset;      // row within the slot
  logic signed [6:0]    remaining;         // payload words less the words read after the header
  logic [CountBits-1:0] outstanding;       // rows read and not yet in the output register
  logic                 turn;              // class first in line when both ask
  logic                 room;
  logic [1:0]           replay_request;
  logic [1:0]           new_request;
  logic [1:0]           candidates;
  logic                 pick;
  logic                 start;
  logic                 issue_row;
  logic                 issue_last;
  logic                 issue_half;
  logic [2:0]           bank_step;
  logic                 offset_carry;
  logic                 row_pop;

  assign room           = outstanding < CountBits'(ROW_SLOTS);
  assign replay_request = has_replay & {2{link_up}};
  assign new_request    = has_new & credit_ok & {2{link_up}};
  assign candidates     = (replay_request != 2'b00) ? replay_request : new_request;
  assign pick           = (candidates == 2'b11) ? turn : candidates[1];
  assign start          = ~issue_active & room & (candidates != 2'b00);
  assign issue_row      = start | (issue_active & room);

  assign issue_last = issue_active & (remaining <= 7'sd0);
  assign issue_half = issue_active & (remaining == -7'sd1);

  assign frame_start[0] = start & ~pick;
  assign frame_start[1] = start & pick;
  assign new_start      = (replay_request == 2'b00) ? frame_start : 2'b00;
  assign start_length   = send_length[pick];

  assign issuing[0] = issue_active & ~issue_class;
  assign issuing[1] = issue_active & issue_class;

  // Word 2k+2 lies two banks on, in the next row of the slot after bank 4.
  assign offset_carry = issue_bank >= 3'd3;
  assign bank_step    = offset_carry ? issue_bank - 3'd3 : issue_bank + 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_class  <= 1'b0;
      issue_slot   <= '0;
      issue_bank   <= '0;
      issue_offset <= '0;
      remaining    <= '0;
      turn         <= 1'b0;
    end
    else if (start) begin
      issue_active <= 1'b1;
      issue_class  <= pick;
      issue_slot   <= send_slot[pick];
      issue_bank   <= 3'd2;
      issue_offset <= 3'd0;
      remaining    <= $signed({1'b0, send_length[pick]}) - 7'sd2;
      turn         <= ~pick;
    end
    else if (issue_row) begin
      issue_bank   <= bank_step;
      issue_offset <= issue_offset + {2'b00, offset_carry};
      remaining    <= remaining - 7'sd2;
      if (issue_last) begin
        issue_active <= 1'b0;
      end
    end
  end

  // READ ADDRESS REGISTER
  logic read_first;
  logic read_last;
  logic read_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_class <= 1'b0;
      read_bank  <= '0;
      read_row   <= '0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      read_half  <= 1'b0;
    end
    else begin
      read_valid <= issue_row;
      if (issue_row) begin
        read_class <= start ? pick : issue_class;
        read_bank  <= start ? 3'd0 : issue_bank;
        read_row   <= start ? {send_slot[pick], 3'd0} : {issue_slot, issue_offset};
        read_first <= start;
        read_last  <= issue_last;
        read_half  <= issue_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding + CountBits'(issue_row) - CountBits'(row_pop);
    end
  end

  // READ PIPELINE
  // The address is relayed beside the macros in the replay units while the
  // row's description follows here, one stage per cycle.
  logic       relay_valid;
  logic       relay_class;
  logic [2:0] relay_bank;
  logic       relay_first;
  logic       relay_last;
  logic       relay_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      relay_valid <= 1'b0;
      relay_class <= 1'b0;
      relay_bank  <= '0;
      relay_first <= 1'b0;
      relay_last  <= 1'b0;
      relay_half  <= 1'b0;
    end
    else begin
      relay_valid <= read_valid;
      relay_class <= read_class;
      relay_bank  <= read_bank;
      relay_first <= read_first;
      relay_last  <= read_last;
      relay_half  <= read_half;
    end
  end

  logic [9:0] macro_select_low;     // macro holding word 2k
  logic [9:0] macro_select_high;    // macro holding word 2k+1
  logic       macro_valid;
  logic       macro_first;
  logic       macro_last;
  logic       macro_half;
  logic [3:0] relay_low;            // class * 5 + bank
  logic [3:0] relay_high;

  assign relay_low  = (relay_class ? 4'd5 : 4'd0) + {1'b0, relay_bank};
  assign relay_high = (relay_class ? 4'd5 : 4'd0) + ((relay_bank == 3'd4) ? 4'd0 : {1'b0, relay_bank} + 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid       <= 1'b0;
      macro_select_low  <= '0;
      macro_select_high <= '0;
      macro_first       <= 1'b0;
      macro_last        <= 1'b0;
      macro_half        <= 1'b0;
    end
    else begin
      macro_valid <= relay_valid;
      macro_first <= relay_first;
      macro_last  <= relay_last;
      macro_half  <= relay_half;
      for (int index = 0; index < 10; index++) begin
        macro_select_low[index]  <= relay_valid & (relay_low == 4'(index));
        macro_select_high[index] <= relay_valid & (relay_high == 4'(index));
      end
    end
  end

  // ONE-HOT READ MUX
  logic [63:0] mux_low;
  logic [63:0] mux_high;

  always_comb begin
    mux_low  = '0;
    mux_high = '0;
    for (int index = 0; index < 10; index++) begin
      mux_low  = mux_low | ({64{macro_select_low[index]}} & read_data[index / 5][index % 5]);
      mux_high = mux_high | ({64{macro_select_high[index]}} & read_data[index / 5][index % 5]);
    end
  end

  // ROW BUFFER
  typedef struct packed {
    logic         first;
    logic         last;
    logic         half;
    logic [127:0] data;
  } buffer_row_t;

  localparam int PointerBits = (ROW_SLOTS > 1) ? $clog2(ROW_SLOTS) : 1;

  buffer_row_t [ROW_SLOTS-1:0] buffer;
  logic [PointerBits-1:0]      buffer_write;
  logic [PointerBits-1:0]      buffer_read;
  logic [CountBits-1:0]        buffer_count;
  buffer_row_t                 head;
  logic                        head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer       <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end
    else begin
      if (macro_valid) begin
        buffer[buffer_write] <= '{first: macro_first, last: macro_last, half: macro_half,
                                  data: {mux_high, mux_low}};
        buffer_write         <= (buffer_write == PointerBits'(ROW_SLOTS - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (row_pop) begin
        buffer_read <= (buffer_read == PointerBits'(ROW_SLOTS - 1)) ? '0 : buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + CountBits'(macro_valid) - CountBits'(row_pop);
    end
  end

  // The pointer never reaches ROW_SLOTS; any other code reads slot 0.
  always_comb begin
    head = buffer[0];
    for (int slot = 1; slot < ROW_SLOTS; slot++) begin
      if (buffer_read == PointerBits'(slot)) begin
        head = buffer[slot];
      end
    end
  end

  assign head_valid = buffer_count != '0;

  // MARKER AND IDLE COUNTS
  logic       in_frame;
  logic [9:0] marker_count;          // rows since the last marker
  logic [9:0] marker_count_next;
  logic [9:0] marker_limit;
  logic       marker_due;
  logic [1:0] idle_count;            // cycles since the last row, to three
  logic       idle_ok;
  logic       out_free;
  logic       load_frame;
  logic       load_marker;
  logic       load_control;
  logic       load_filler;
  logic       trailer_control;

  assign out_free = ~row_valid | row_ready;

  // A filler row goes only when no row has gone for three cycles. The lanes
  // then drain faster than fillers arrive, so the lane FIFOs stay nearly empty
  // while idle and a replayed frame is not queued behind filler.
  assign idle_ok = (idle_count == 2'd3) & ~issue_active & (outstanding == '0);

  assign load_marker     = out_free & ~in_frame & marker_due;
  assign load_control    = out_free & ~in_frame & ~marker_due & ctl_pending;
  assign load_frame      = out_free & head_valid & (in_frame | (~marker_due & ~ctl_pending));
  assign load_filler     = out_free & ~in_frame & ~marker_due & ~ctl_pending & ~head_valid & idle_ok;
  assign trailer_control = load_frame & head.last & head.half & ctl_pending;

  assign row_pop   = load_frame;
  assign row_load  = load_marker | load_control | load_frame | load_filler;
  assign ctl_taken = load_control | trailer_control;

  assign marker_limit = link_up ? 10'd1023 : 10'd63;

  always_comb begin
    marker_count_next = marker_count;
    if (link_state == StateDown) begin
      marker_count_next = '0;
    end
    else if (load_marker) begin
      marker_count_next = '0;
    end
    else if (row_load & (marker_count != 10'd1023)) begin
      marker_count_next = marker_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame     <= 1'b0;
      marker_count <= '0;
      marker_due   <= 1'b0;
      idle_count   <= '0;
    end
    else begin
      if (load_frame) begin
        in_frame <= ~head.last;
      end
      marker_count <= marker_count_next;
      marker_due   <= (link_state != StateDown) & (marker_count_next >= marker_limit);
      if (row_load) begin
        idle_count <= '0;
      end
      else if (idle_count != 2'd3) begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic [127:0] frame_data;
  logic [15:0]  frame_ctrl;
  logic [1:0]   frame_fill;

  always_comb begin
    frame_data = head.data;
    frame_ctrl = '0;
    frame_fill = '0;
    frame_ctrl[0] = head.first | (head.last & head.half);
    frame_ctrl[8] = head.last & ~head.half;
    if (head.last & head.half) begin
      if (ctl_pending) begin
        frame_data[127:64] = ctl_word;
        frame_ctrl[8]      = 1'b1;
      end
      else begin
        frame_data[127:64] = '0;
        frame_fill[1]      = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_data  <= '0;
      row_ctrl  <= '0;
      row_fill  <= '0;
    end
    else if (row_load) begin
      row_valid <= 1'b1;
      if (load_marker) begin
        row_data <= {16{SymbolMarker}};
        row_ctrl <= 16'hFFFF;
        row_fill <= 2'b00;
      end
      else if (load_control) begin
        row_data <= {64'h0, ctl_word};
        row_ctrl <= 16'h0001;
        row_fill <= 2'b10;
      end
      else if (load_frame) begin
        row_data <= frame_data;
        row_ctrl <= frame_ctrl;
        row_fill <= frame_fill;
      end
      else begin
        row_data <= '0;
        row_ctrl <= '0;
        row_fill <= 2'b11;
      end
    end
    else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

endmodule
