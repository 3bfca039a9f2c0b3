// Saturating 16-bit event counter.
module llb_stat_counter #(
  parameter int EVENTS = 1              // event inputs, each adds one
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [EVENTS-1:0] events,
  output logic [15:0]       count
);

  // EVENT REGISTER
  logic [EVENTS-1:0] events_seen;

  // SUM AND LIMIT
  logic [16:0] sum;

  always_comb begin
    sum = {1'b0, count};
    for (int i = 0; i < EVENTS; i++) begin
      sum = sum + 17'(events_seen[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      events_seen <= '0;
      count       <= 16'd0;
    end
    else begin
      events_seen <= events;
      count       <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
