// Clock gate left open for single-clock proofs of units whose gated registers load only under their gate's enable.
module llb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
