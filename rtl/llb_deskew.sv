// Lane deskew: finds the alignment marker on each lane, then pops the four lanes together as rows.
module llb_deskew #(
  parameter int DEPTH = 16                 // deskew FIFO depth
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       lane_valid,     // FIFO head present
  input  logic [3:0][35:0] lane_word,      // FIFO head, {ctrl, data}
  input  logic [3:0][4:0]  lane_count,     // FIFO occupancy, registered
  output logic [3:0]       lane_pop,
  output logic             row_valid,
  output logic [127:0]     row_data,
  output logic [15:0]      row_ctrl,
  output logic             locked,
  output logic             lock_lost       // one cycle, on leaving lock
);

  // A lane that holds this many words has more skew than the tolerance of
  // DEPTH - 4, which leaves at most DEPTH - 3 in the FIFO. The level stays
  // below the full FIFO because the write side sees pops late and would
  // start refusing words before the count got there.
  localparam logic [4:0] FILL_LEVEL = 5'(DEPTH - 2);

  localparam logic [35:0] MARKER_WORD = {4'hF, 32'hBCBC_BCBC};

  // LANE STATE
  logic [3:0] is_marker;                   // head is four K28.5
  logic [3:0] after_plain;                 // last word taken was not a marker
  logic [3:0] at_marker;                   // head is a marker that follows a plain word
  logic [3:0] fill;                        // FIFO reached FILL_LEVEL
  logic       all_held;
  logic       restart;
  logic       all_valid;
  logic       any_marker;
  logic       all_marker;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign is_marker[lane] = (lane_word[lane] == MARKER_WORD);
  end

  assign at_marker = lane_valid & is_marker & after_plain;
  assign all_held  = &at_marker;
  assign restart   = |(at_marker & fill);

  assign all_valid  = &lane_valid;
  assign any_marker = |is_marker;
  assign all_marker = &is_marker;

  // POP
  // Out of lock a lane drops words until it holds an isolated marker. All
  // four markers are taken together, which is the lock. In lock a row is
  // taken whenever all four lanes have a word.
  // No lane is popped in two cycles running, so a read pointer steps at most
  // once in two core cycles. The Gray pointer bound of one core period then
  // stays under the time between two steps.
  logic [3:0] popped;                      // lane popped in the last cycle
  logic       row_take;
  logic       group_take;

  assign row_take   = locked & all_valid & ~(|popped);
  assign group_take = ~locked & (all_held | restart) & ~(|popped);

  always_comb begin
    if (locked) begin
      lane_pop = {4{row_take}};
    end
    else if (group_take) begin
      lane_pop = lane_valid;
    end
    else begin
      lane_pop = lane_valid & ~at_marker & ~popped;
    end
  end

  // LOSS OF LOCK
  logic [11:0] rows_since_marker;
  logic        timeout;
  logic        misaligned;
  logic        loss;
  logic        forward;

  assign timeout    = rows_since_marker[11];
  assign misaligned = row_take & any_marker & ~all_marker;
  assign loss       = locked & (misaligned | timeout | (|fill));
  assign forward    = row_take & ~any_marker & ~timeout & ~(|fill);

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      locked            <= 1'b0;
      lock_lost         <= 1'b0;
      popped            <= '0;
      after_plain       <= '0;
      fill              <= '0;
      rows_since_marker <= '0;
    end
    else begin
      popped <= lane_pop;

      if (locked) begin
        locked <= ~loss;
      end
      else begin
        locked <= group_take & ~restart;
      end
      lock_lost <= loss;

      for (int lane = 0; lane < 4; lane++) begin
        if (lane_pop[lane]) begin
          after_plain[lane] <= ~is_marker[lane];
        end
        fill[lane] <= (lane_count[lane] >= FILL_LEVEL);
      end

      if (!locked || (row_take && all_marker)) begin
        rows_since_marker <= '0;
      end
      else if (row_take) begin
        rows_since_marker <= rows_since_marker + 12'd1;
      end
    end
  end

  // ROW REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_data  <= '0;
      row_ctrl  <= '0;
    end
    else begin
      row_valid <= forward;
      if (forward) begin
        for (int lane = 0; lane < 4; lane++) begin
          row_data[32*lane +: 32] <= lane_word[lane][31:0];
          row_ctrl[4*lane +: 4]   <= lane_word[lane][35:32];
        end
      end
    end
  end

endmodule
