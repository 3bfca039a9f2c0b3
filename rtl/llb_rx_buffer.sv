// Receive buffer of one class: 512 words in four macros, with its pointers and credit limit.
module llb_rx_buffer (
  input  logic        clk,
  input  logic        reset,

  // writes from the framing
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        commit,
  input  logic [10:0] commit_pointer,
  input  logic        rebase,
  input  logic [10:0] rebase_pointer,
  output logic [10:0] read_pointer,

  // reads from the ISP port
  output logic        avail,           // at least one whole frame or abort entry unread
  input  logic        rd_req,
  output logic [63:0] rd_data,         // two cycles after rd_req

  output logic [10:0] credit_limit
);

  // WRITE REGISTERS
  // The write pointer moves only in the cycle after the macro write, so that
  // a read of the newly committed words can never meet their write.
  logic [3:0]  bank_wr_en;
  logic [6:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic        commit_done;
  logic [10:0] commit_target;
  logic [10:0] write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wr_en    <= '0;
      bank_wr_addr  <= '0;
      bank_wr_data  <= '0;
      commit_done   <= 1'b0;
      commit_target <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        bank_wr_en[b] <= wr_en & (wr_addr[8:7] == 2'(b));
      end
      bank_wr_addr  <= wr_addr[6:0];
      bank_wr_data  <= wr_data;
      commit_done   <= commit;
      commit_target <= commit_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end
    else if (commit_done) begin
      write_pointer <= commit_target;
    end
  end

  // READ POINTER
  logic [3:0]  bank_rd_en;
  logic [1:0]  read_bank;
  logic        read_pending;

  assign avail = (write_pointer != read_pointer);

  for (genvar b = 0; b < 4; b++) begin : g_rd_en
    assign bank_rd_en[b] = rd_req & (read_pointer[8:7] == 2'(b));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_bank    <= '0;
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= rd_req;
      if (rd_req) begin
        read_pointer <= read_pointer + 11'd1;
        read_bank    <= read_pointer[8:7];
      end
    end
  end

  // MACROS
  logic [3:0][63:0] bank_rd_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    llb_sram_128x64 u_sram (
      .clk     (clk),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (read_pointer[6:0]),
      .rd_data (bank_rd_data[b])
    );
  end

  // READ DATA REGISTER
  // The macro's output is late in the cycle, so it passes only the bank
  // select before this register.
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_data <= '0;
    end
    else if (read_pending) begin
      rd_data <= bank_rd_data[read_bank];
    end
  end

  // CREDIT LIMIT
  // Every word read from the macros counts as drained. A partner restart
  // moves the base so that the limit becomes 512 less the words held.
  // The count is registered before the 512 is added, to keep the
  // subtraction off the read pointer's fan-out in the same cycle.
  logic [10:0] credit_base;
  logic [10:0] drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_base  <= '0;
      drained      <= '0;
      credit_limit <= 11'd512;
    end
    else begin
      if (rebase) begin
        credit_base <= rebase_pointer;
      end
      drained      <= read_pointer - credit_base;
      credit_limit <= drained + 11'd512;
    end
  end

endmodule
