// Clean and mutated ISP port side by side on one core clock, compared every half cycle.
module isp_out_miter #(
  parameter int FIRST_BIT = 0,       // output word bits compared
  parameter int LAST_BIT  = 74
) (
  input logic             reset_in,
  input logic [1:0]       avail_in,
  input logic [1:0][63:0] rd_data_in,
  input logic             isp_ready_in
);

  localparam int ResetCycles = 3;
  localparam int WordBits    = 75;

  // CLOCK AND INPUTS
  // Each step of the global clock is a half cycle. The core clock starts in
  // either phase, and every register and latch starts from any value. The
  // inputs are taken into a register only with a rising edge, so they hold
  // over the falling edge without an assumption, and an input that the
  // compared bit does not depend on drops out of the proof.
  logic             clk;
  logic             started = 1'b0;
  logic [1:0]       rising_edges = '0;
  logic             rising;
  logic             reset_held;
  logic [1:0]       avail;
  logic [1:0][63:0] rd_data;
  logic             isp_ready;
  logic             reset;

  assign rising = started & clk;

  always @($global_clock) begin
    clk     <= ~clk;
    started <= 1'b1;
    if (~clk) begin
      reset_held <= reset_in;
      avail      <= avail_in;
      rd_data    <= rd_data_in;
      isp_ready  <= isp_ready_in;
    end
    if (rising & (rising_edges != 2'(ResetCycles))) begin
      rising_edges <= rising_edges + 2'd1;
    end
  end

  // Reset holds over the first three rising edges.
  assign reset = reset_held | (rising_edges != 2'(ResetCycles));

  // DESIGNS
  logic [1:0]          clean_rd_req;
  logic                clean_valid;
  logic [WordBits-1:0] clean_word;
  logic [1:0]          mutant_rd_req;
  logic                mutant_valid;
  logic [WordBits-1:0] mutant_word;

  llb_isp_out u_clean (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .avail     (avail),
    .rd_req    (clean_rd_req),
    .rd_data   (rd_data),
    .isp_valid (clean_valid),
    .isp_ready (isp_ready),
    .isp_data  (clean_word[63:0]),
    .isp_keep  (clean_word[71:64]),
    .isp_last  (clean_word[72]),
    .isp_tc    (clean_word[73]),
    .isp_error (clean_word[74])
  );

  llb_isp_out_mutant u_mutant (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .avail     (avail),
    .rd_req    (mutant_rd_req),
    .rd_data   (rd_data),
    .isp_valid (mutant_valid),
    .isp_ready (isp_ready),
    .isp_data  (mutant_word[63:0]),
    .isp_keep  (mutant_word[71:64]),
    .isp_last  (mutant_word[72]),
    .isp_tc    (mutant_word[73]),
    .isp_error (mutant_word[74])
  );

  // OUTPUTS EQUAL
  // Compared from the half cycle after the first rising edge in reset, by
  // which time a register on either edge has seen reset.
  logic comparing = 1'b0;
  logic word_equal;

  always @($global_clock) begin
    if (rising) begin
      comparing <= 1'b1;
    end
  end

  assign word_equal = clean_word[LAST_BIT:FIRST_BIT] == mutant_word[LAST_BIT:FIRST_BIT];

  always_comb begin
    if (comparing) begin
      assert ((clean_rd_req == mutant_rd_req) & (clean_valid == mutant_valid) & word_equal);
    end
  end

endmodule
