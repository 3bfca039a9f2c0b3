// Latch-based clock gate on the library's integrated clock-gating cell.
module llb_clock_gate (
  input  logic clk,
  input  logic enable,         // callers include their reset
  input  logic test_enable,    // scan shift enable
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
