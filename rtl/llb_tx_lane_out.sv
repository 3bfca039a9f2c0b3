// Transmit lane output: pops the four lane FIFOs together and registers the PHY row.
module llb_tx_lane_out (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][35:0] lane_word,
  output logic             lane_pop,
  output logic [127:0]     tx_data,
  output logic [15:0]      tx_ctrl,
  output logic [3:0]       tx_valid
);

  // Filler row: K28.0 with its flag in byte 0 of each word.
  localparam logic [127:0] FILLER_DATA = {64'h0000_0000_0000_001C, 64'h0000_0000_0000_001C};
  localparam logic [15:0]  FILLER_CTRL = 16'h0101;

  // The gearbox writes all four FIFOs in one cycle, but their write pointers
  // cross separately, so a lane may show its word a cycle after the others.
  // A filler row goes out until all four show one.
  assign lane_pop = &lane_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_data  <= FILLER_DATA;
      tx_ctrl  <= FILLER_CTRL;
      tx_valid <= 4'h0;
    end
    else begin
      tx_valid <= 4'hF;
      if (lane_pop) begin
        for (int lane = 0; lane < 4; lane++) begin
          tx_data[32*lane +: 32] <= lane_word[lane][31:0];
          tx_ctrl[4*lane +: 4]   <= lane_word[lane][35:32];
        end
      end
      else begin
        tx_data <= FILLER_DATA;
        tx_ctrl <= FILLER_CTRL;
      end
    end
  end

endmodule
