// Frozen and clock-gated register-file wrappers side by side on the same inputs, compared in every half cycle.
module gating_sram_miter #(
  parameter bit CONTAINED = 1'b1      // access enables contained in clock enables
) (
  input logic        scan_en,
  input logic        wr_clock_en,
  input logic        rd_clock_en,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic        rd_en,
  input logic [6:0]  rd_addr
);

  // CLOCK AND INPUTS
  // Inputs are free in every half cycle. Only their values in the low phase
  // reach the macros and the gate latches, so the containment is assumed
  // there. The clock starts low, where the gate latches are open, so their
  // start values are never seen.
  logic clk;
  logic started;

  gating_clock u_clock (
    .clk     (clk),
    .started (started)
  );

  always_comb begin
    if (CONTAINED & ~clk) begin
      assume (~wr_en | wr_clock_en);
      assume (~rd_en | rd_clock_en);
    end
  end

  // WRAPPERS
  logic [63:0] frozen_rd_data;
  logic [63:0] gated_rd_data;

  llb_sram_128x64 u_frozen (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (frozen_rd_data)
  );

  llb_sram_128x64_gated u_gated (
    .clk         (clk),
    .scan_en     (scan_en),
    .wr_clock_en (wr_clock_en),
    .rd_clock_en (rd_clock_en),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (gated_rd_data)
  );

  // SAME START
  always_comb begin
    if (~started) begin
      assume (frozen_rd_data == gated_rd_data);
      for (int row = 0; row < 128; row++) begin
        assume (u_frozen.u_macro.memory[row] == u_gated.u_macro.memory[row]);
      end
    end
  end

  // READ DATA AND CONTENTS EQUAL
  always_comb begin
    read_equal: assert (frozen_rd_data == gated_rd_data);
    for (int row = 0; row < 128; row++) begin
      assert (u_frozen.u_macro.memory[row] == u_gated.u_macro.memory[row]);
    end
  end

  // GATED ACCESSES
  // A rising edge with both macro clocks stopped, a gated read that changes
  // the read data, and a gated write that changes row 0.
  logic [63:0] rd_data_before;
  logic [63:0] row_before;

  always_ff @(posedge clk) begin
    rd_data_before <= gated_rd_data;
    row_before     <= u_gated.u_macro.memory[0];
  end

  always_comb begin
    if (started) begin
      cover (clk & ~u_gated.wr_clk & ~u_gated.rd_clk);
      cover (clk & (gated_rd_data != rd_data_before));
      cover (clk & (u_gated.u_macro.memory[0] != row_before));
    end
  end

endmodule
