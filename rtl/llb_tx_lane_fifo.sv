// Transmit lane FIFO of eight words from the core clock to the PHY clock.
module llb_tx_lane_fifo (
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_en,
  input  logic [35:0] wr_word,
  output logic        wr_full,             // registered, set during reset

  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [35:0] rd_word,

  input  logic        scan_en
);

  // POINTER CODE
  // Four-bit pointers: three address bits and a lap bit, crossed in Gray code.
  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // WRITE SIDE
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] full_gray;                   // write pointer that would mean full
  logic       write_accept;
  logic       full_after_write;
  logic       full_after_hold;

  llb_sync #(.WIDTH(4)) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Full is registered for row_ready, so both outcomes of this cycle's write
  // are compared against the read pointer before the write is known.
  assign full_gray        = {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_accept     = wr_en & ~wr_full;
  assign full_after_write = (to_gray(write_count + 4'd1) == full_gray);
  assign full_after_hold  = (write_gray == full_gray);

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_count <= '0;
      write_gray  <= '0;
      wr_full     <= 1'b1;
    end
    else begin
      if (write_accept) begin
        write_count <= write_count + 4'd1;
        write_gray  <= to_gray(write_count + 4'd1);
      end
      wr_full <= write_accept ? full_after_write : full_after_hold;
    end
  end

  // ENTRIES
  logic [35:0] entry_word [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [35:0] word;

    llb_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      ((write_accept & (write_count[2:0] == 3'(e))) | wr_reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (wr_reset) begin
        word <= '0;
      end
      else begin
        word <= wr_word;
      end
    end

    assign entry_word[e] = word;
  end

  // READ SIDE
  logic [3:0] read_count;
  logic [3:0] write_gray_seen;

  llb_sync #(.WIDTH(4)) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign rd_valid = (read_gray != write_gray_seen) & ~rd_reset;
  assign rd_word  = entry_word[read_count[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      read_count <= '0;
      read_gray  <= '0;
    end
    else if (rd_en & rd_valid) begin
      read_count <= read_count + 4'd1;
      read_gray  <= to_gray(read_count + 4'd1);
    end
  end

endmodule
