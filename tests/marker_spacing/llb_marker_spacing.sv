// Lane rows between marker rows on the transmit lanes while the link is UP.
module llb_marker_spacing (
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic [127:0] phy_tx_data,
  input  logic [15:0]  phy_tx_ctrl,
  input  logic [3:0]   phy_tx_valid,
  input  logic [1:0]   link_state        // core clock, sampled here as a level
);

  localparam logic [1:0] StateUp = 2'd3;

  longint rows;
  longint last_marker;
  longint widest;
  bit     counted;
  logic   marker_row;

  assign marker_row = (phy_tx_valid == 4'hF) & (phy_tx_ctrl == 16'hFFFF) & (phy_tx_data == {16{8'hBC}});

  initial begin
    rows        = 0;
    last_marker = -1;
    widest      = 0;
    counted     = 0;
  end

  // A spacing counts when the link was UP at both of its markers.
  always @(posedge phy_clk) begin
    if (phy_rst_n !== 1'b1) begin
      last_marker = -1;
    end
    else if (phy_tx_valid == 4'hF) begin
      rows++;
      if (marker_row) begin
        if (last_marker >= 0 && link_state == StateUp && counted && rows - last_marker > widest) begin
          widest = rows - last_marker;
          $display("FIGURE marker_spacing_up_rows %0d", widest);
        end
        last_marker = rows;
        counted     = (link_state == StateUp);
      end
    end
  end

endmodule

bind llb_bridge llb_marker_spacing u_marker_spacing (
  .phy_clk      (phy_clk),
  .phy_rst_n    (phy_rst_n),
  .phy_tx_data  (phy_tx_data),
  .phy_tx_ctrl  (phy_tx_ctrl),
  .phy_tx_valid (phy_tx_valid),
  .link_state   (link_state)
);
