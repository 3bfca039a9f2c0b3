// Simulation model of the 128 x 64 register-file macro, 1R1W with separate clocks.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,      // active high
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,    // 1 writes the bit
  input  logic        rclk,
  input  logic        ren_in,      // active high
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out    // held while ren_in is low
);

  logic [63:0] memory [128];

  // WRITE PORT
  // An unknown enable or address spoils the whole array, as a macro could.
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Reading the row being written in the same cycle gives unknown data,
  // which the checks downstream then see. Both clocks are one net in the
  // design, so the two ports are compared in the same cycle.
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      if (wen_in === 1'b1 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end


endmodule
