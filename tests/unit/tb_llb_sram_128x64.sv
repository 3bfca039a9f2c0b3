// Unit test of the register-file wrapper and the macro model against a reference array.
`timescale 1ps / 1ps

module tb_llb_sram_128x64;

  logic        clk     = 1'b0;
  logic        wr_en   = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_en   = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic [63:0] reference [128];
  logic [63:0] expected;
  bit          expect_valid = 1'b0;
  int          errors = 0;
  int          reads  = 0;

  llb_sram_128x64 dut (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  always begin
    #455 clk = ~clk;
  end

  // Read data is registered by the macro and held until the next read.
  always @(posedge clk) begin
    if (expect_valid && rd_data !== expected) begin
      $error("read data %h, expected %h", rd_data, expected);
      errors++;
    end
    if (rd_en) begin
      expected     <= reference[rd_addr];
      expect_valid <= 1'b1;
      reads++;
    end
    if (wr_en) begin
      reference[wr_addr] <= wr_data;
    end
  end

  initial begin
    // FILL
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      wr_en   = 1'b1;
      wr_addr = 7'(row);
      wr_data = {$urandom, $urandom};
      rd_en   = 1'b0;
    end

    // RANDOM TRAFFIC
    // Never a read and a write of the same row in one cycle.
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge clk);
      wr_en   = ($urandom_range(99) < 50);
      wr_addr = 7'($urandom);
      wr_data = {$urandom, $urandom};
      rd_en   = ($urandom_range(99) < 50);
      rd_addr = 7'($urandom);
      if (wr_en && rd_en && rd_addr == wr_addr) begin
        rd_addr = rd_addr + 7'd1;
      end
    end
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (3) @(negedge clk);

    $display("%0d reads checked", reads);
    if (errors == 0) begin
      $display("PASS tb_llb_sram_128x64");
    end
    else begin
      $fatal(1, "FAIL tb_llb_sram_128x64: %0d errors", errors);
    end
    $finish;
  end

endmodule
