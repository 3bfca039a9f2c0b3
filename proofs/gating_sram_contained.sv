// Clock-gated register-file wrapper whose clock enables contain its access enables for every input.
module gating_sram_contained (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_clock_en,     // extra cycles of the write clock
  input  logic        rd_clock_en,     // extra cycles of the read clock
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  llb_sram_128x64 u_sram (
    .clk         (clk),
    .scan_en     (scan_en),
    .wr_clock_en (wr_clock_en | wr_en),
    .rd_clock_en (rd_clock_en | rd_en),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

endmodule
