// Input register of one receive lane, feeding the lane's deskew FIFO.
module llb_rx_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_ctrl,
  output logic        out_valid,
  output logic [35:0] out_word       // {ctrl, data}
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_word  <= '0;
    end
    else begin
      out_valid <= in_valid;
      out_word  <= {in_ctrl, in_data};
    end
  end

endmodule
