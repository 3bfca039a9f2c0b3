// Frozen register-file wrapper behind the port list of the clock-gated one, whose extra inputs it leaves unread.
module gating_sram_ports (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_clock_en,
  input  logic        rd_clock_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  llb_sram_128x64 u_sram (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
