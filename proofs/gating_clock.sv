// Core clock of the wrapper proof, one phase in each step of the prover, low in the first.
module gating_clock (
  output logic clk,
  output logic started       // 0 in the first step only
);

  initial begin
    clk     = 1'b0;
    started = 1'b0;
  end

  always @($global_clock) begin
    clk     <= ~clk;
    started <= 1'b1;
  end

endmodule
