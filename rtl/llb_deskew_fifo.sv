// Receive lane FIFO from the PHY clock to the core clock, with a registered head word.
module llb_deskew_fifo #(
  parameter int DEPTH = 16                 // even, 8 to 24
) (
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_en,
  input  logic [35:0] wr_word,

  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_en,               // pop the head word
  output logic        rd_valid,            // head word present
  output logic [35:0] rd_word,
  output logic [4:0]  rd_count,            // words held, head included, registered

  input  logic        scan_en
);

  // POINTER CODE
  // A pointer runs through 2*DEPTH states, kept as an index from OFFSET to
  // OFFSET + 2*DEPTH - 1 into a reflected Gray code of 2**INDEX_WIDTH states.
  // That window is symmetric about the middle of the code, so its last and
  // first codes differ only in the top bit and every step, the wrap included,
  // changes one bit. The entry address is counted beside the index.
  localparam int STATES      = 2 * DEPTH;
  localparam int INDEX_WIDTH = $clog2(STATES);
  localparam int ADDR_WIDTH  = $clog2(DEPTH);
  localparam int OFFSET      = 2 ** (INDEX_WIDTH - 1) - DEPTH;

  localparam logic [INDEX_WIDTH-1:0] FIRST_INDEX = INDEX_WIDTH'(OFFSET);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX  = INDEX_WIDTH'(OFFSET + STATES - 1);
  localparam logic [ADDR_WIDTH-1:0]  LAST_ADDR   = ADDR_WIDTH'(DEPTH - 1);

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t to_gray(index_t index);
    return index ^ (index >> 1);
  endfunction

  function automatic index_t from_gray(index_t gray);
    index_t index;
    index[INDEX_WIDTH-1] = gray[INDEX_WIDTH-1];
    for (int b = INDEX_WIDTH - 2; b >= 0; b--) begin
      index[b] = index[b+1] ^ gray[b];
    end
    return index;
  endfunction

  function automatic index_t next_index(index_t index);
    return (index == LAST_INDEX) ? FIRST_INDEX : index + 1'b1;
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] next_addr(logic [ADDR_WIDTH-1:0] addr);
    return (addr == LAST_ADDR) ? '0 : addr + 1'b1;
  endfunction

  // Words between two pointers, 0 to 2*DEPTH - 1.
  function automatic logic [INDEX_WIDTH:0] distance(index_t ahead, index_t behind);
    if (ahead >= behind) begin
      return {1'b0, ahead} - {1'b0, behind};
    end
    else begin
      return {1'b0, ahead} + (INDEX_WIDTH + 1)'(STATES) - {1'b0, behind};
    end
  endfunction

  // WRITE SIDE
  // The write side sees the fetch pointer, so a word frees its entry once it
  // is copied into the head register.
  index_t                write_index;
  index_t                write_gray;
  logic [ADDR_WIDTH-1:0] write_addr;
  index_t                fetch_gray;
  index_t                fetch_gray_seen;
  logic                  write_full;
  logic                  write_accept;

  llb_sync #(.WIDTH(INDEX_WIDTH)) u_fetch_sync (
    .clk (wr_clk),
    .d   (fetch_gray),
    .q   (fetch_gray_seen)
  );

  assign write_full   = (distance(write_index, from_gray(fetch_gray_seen)) >= (INDEX_WIDTH + 1)'(DEPTH));
  assign write_accept = wr_en & ~write_full;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_index <= FIRST_INDEX;
      write_gray  <= to_gray(FIRST_INDEX);
      write_addr  <= '0;
    end
    else if (write_accept) begin
      write_index <= next_index(write_index);
      write_gray  <= to_gray(next_index(write_index));
      write_addr  <= next_addr(write_addr);
    end
  end

  // ENTRIES
  logic [35:0] entry_word [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [35:0] word;

    llb_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      ((write_accept & (write_addr == ADDR_WIDTH'(e))) | wr_reset),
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
  // The head register holds the oldest word, so rd_valid and rd_word come
  // from flops. A pop loads the next entry in the same cycle.
  index_t                fetch_index;
  logic [ADDR_WIDTH-1:0] fetch_addr;
  index_t                write_gray_seen;
  index_t                write_index_seen;
  logic                  head_valid;
  logic [35:0]           head_word;
  logic [4:0]            count;
  logic                  fetch_ready;
  logic                  pop;
  logic                  load;

  llb_sync #(.WIDTH(INDEX_WIDTH)) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign fetch_ready = (fetch_gray != write_gray_seen);
  assign pop         = rd_en & head_valid;
  assign load        = fetch_ready & (pop | ~head_valid);

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      fetch_index <= FIRST_INDEX;
      fetch_gray  <= to_gray(FIRST_INDEX);
      fetch_addr  <= '0;
      head_valid  <= 1'b0;
      head_word   <= '0;
    end
    else begin
      if (load) begin
        fetch_index <= next_index(fetch_index);
        fetch_gray  <= to_gray(next_index(fetch_index));
        fetch_addr  <= next_addr(fetch_addr);
        head_word   <= entry_word[fetch_addr];
      end
      head_valid <= load | (head_valid & ~pop);
    end
  end

  // OCCUPANCY
  // The count takes the write pointer one cycle after the synchronizer and
  // every pop at once, so it never runs ahead of the words really held.
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      write_index_seen <= FIRST_INDEX;
      count            <= '0;
    end
    else begin
      write_index_seen <= from_gray(write_gray_seen);
      count            <= 5'(distance(write_index_seen, fetch_index)) + 5'(head_valid) - 5'(pop);
    end
  end

  assign rd_valid = head_valid;
  assign rd_word  = head_word;
  assign rd_count = count;

endmodule
