// Transmit gearbox: stripes a row over the four lane FIFOs, with filler for an empty half.
module llb_tx_gearbox (
  input  logic             clk,
  input  logic             reset,
  input  logic             row_valid,
  output logic             row_ready,
  input  logic [127:0]     row_data,
  input  logic [15:0]      row_ctrl,
  input  logic [1:0]       row_fill,       // bit k: word k becomes a filler
  output logic [3:0]       lane_write,
  output logic [3:0][35:0] lane_word,
  input  logic [3:0]       lane_full       // registered, and set while a FIFO is in reset
);

  // Filler word: K28.0 with its flag in byte 0, bytes 1 to 7 zero.
  localparam logic [35:0] FILLER_LOW  = {4'b0001, 32'h0000_001C};
  localparam logic [35:0] FILLER_HIGH = 36'h0;

  // A row is taken at most once in two core cycles, so each lane FIFO's
  // write pointer steps at most once in two core cycles. The Gray pointer
  // bound of one core period then stays under the time between two steps.
  logic wrote;                             // a row was taken in the last cycle

  always_ff @(posedge clk) begin
    if (reset) begin
      wrote <= 1'b0;
    end
    else begin
      wrote <= row_valid & row_ready;
    end
  end

  assign row_ready = ~|lane_full & ~wrote;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int WORD = lane / 2;

    assign lane_write[lane] = row_valid & row_ready;

    if (lane % 2 == 0) begin : g_low
      assign lane_word[lane] = row_fill[WORD] ? FILLER_LOW : {row_ctrl[4*lane +: 4], row_data[32*lane +: 32]};
    end
    else begin : g_high
      assign lane_word[lane] = row_fill[WORD] ? FILLER_HIGH : {row_ctrl[4*lane +: 4], row_data[32*lane +: 32]};
    end
  end

endmodule
