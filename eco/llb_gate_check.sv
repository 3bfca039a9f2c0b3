`timescale 1ns/1ps

module llb_gate_check (
  input  logic core_clk,               // ahead of every clock gate
  input  logic wclk,
  input  logic wen_in,
  input  logic rclk,
  input  logic ren_in
);

  // EDGES
  // Each macro clock edge is stamped with its time. A gated edge comes in
  // the same time step as the core edge, after it, so the enables are
  // taken at the core edge and judged half a cycle later.
  realtime core_edge  = -1.0;
  realtime write_edge = -1.0;
  realtime read_edge  = -1.0;
  logic    write_enable;
  logic    read_enable;

  always @(posedge core_clk) begin
    core_edge    = $realtime;
    write_enable = wen_in;
    read_enable  = ren_in;
  end

  always @(posedge wclk)
    write_edge = $realtime;

  always @(posedge rclk)
    read_edge = $realtime;

  // CONTAINMENT
  always @(negedge core_clk) begin
    if (core_edge >= 0.0 && write_enable === 1'b1 && write_edge < core_edge)
      $error("clock gate: %m wen_in is 1 at the core clock edge of %0.3f ns, and wclk did not rise", core_edge);
    if (core_edge >= 0.0 && read_enable === 1'b1 && read_edge < core_edge)
      $error("clock gate: %m ren_in is 1 at the core clock edge of %0.3f ns, and rclk did not rise", core_edge);
  end

endmodule

// The core clock is the testbench's own, taken upward by name, because a
// netlist keeps no ungated clock inside the macro's scope.
bind fakeregfile_128x64 llb_gate_check u_gate_check (
  .core_clk (llb_tb.core_clk),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .rclk     (rclk),
  .ren_in   (ren_in)
);
