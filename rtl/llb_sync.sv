// Two-flop synchronizer for a signal from another clock domain.
module llb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage may go metastable, so it has no reset and no logic
  // between it and the second stage.
  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= d;
    q       <= capture;
  end

endmodule
