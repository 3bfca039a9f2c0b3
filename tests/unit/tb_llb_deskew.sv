// Unit test of lane deskew and lock, lane register to aligned row, at every even depth.
`timescale 1ps / 1ps

module tb_llb_deskew;

  localparam int CASES = 9;                // depths 8, 10, ... 24

  localparam logic [35:0] MARKER_WORD = {4'hF, 32'hBCBC_BCBC};

  typedef enum int {NORMAL, CONTINUOUS, NO_MARKERS} pattern_t;
  typedef enum logic [1:0] {DATA_ROW, MARKER_ROW, MIXED_ROW} kind_t;

  logic [CASES-1:0] case_done;
  int               case_errors [CASES];

  // CLOCKS
  // All cases share the two clocks, because every clock edge costs a pass
  // over all of them in a two-state simulator. The phase between the clocks
  // drifts, and its start is drawn from the seed.
  logic core_clk = 1'b0;
  logic phy_clk  = 1'b0;

  initial begin
    #($urandom_range(1, 3430));
    forever begin
      #454 core_clk = 1'b1;
      #455 core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #1715 phy_clk = ~phy_clk;
    end
  end

  for (genvar index = 0; index < CASES; index++) begin : g_case
    localparam int DEPTH     = 8 + 2 * index;
    localparam int TOLERANCE = DEPTH - 4;

    // RESETS
    logic core_rst_n = 1'b0;
    logic phy_rst_n  = 1'b0;
    logic core_reset;
    logic core_phy_reset;
    logic phy_reset;
    logic phy_core_reset;
    logic phy_lane_reset;
    logic core_lane_reset;

    llb_reset_sync u_core_rst     (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .reset(core_reset));
    llb_reset_sync u_core_phy_rst (.clk(core_clk), .rst_n(phy_rst_n),  .test_mode(1'b0), .reset(core_phy_reset));
    llb_reset_sync u_phy_rst      (.clk(phy_clk),  .rst_n(phy_rst_n),  .test_mode(1'b0), .reset(phy_reset));
    llb_reset_sync u_phy_core_rst (.clk(phy_clk),  .rst_n(core_rst_n), .test_mode(1'b0), .reset(phy_core_reset));

    assign phy_lane_reset  = phy_reset | phy_core_reset;
    assign core_lane_reset = core_reset | core_phy_reset;

    // RECEIVE CHAIN
    logic [127:0]     phy_rx_data  = '0;
    logic [15:0]      phy_rx_ctrl  = '0;
    logic [3:0]       phy_rx_valid = '0;
    logic [3:0]       lane_valid;
    logic [3:0][35:0] lane_word;
    logic [3:0]       fifo_valid;
    logic [3:0][35:0] fifo_word;
    logic [3:0][4:0]  fifo_count;
    logic [3:0]       fifo_pop;
    logic             row_valid;
    logic [127:0]     row_data;
    logic [15:0]      row_ctrl;
    logic             locked;
    logic             lock_lost;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      llb_rx_lane u_rx_lane (
        .clk       (phy_clk),
        .reset     (phy_lane_reset),
        .in_valid  (phy_rx_valid[lane]),
        .in_data   (phy_rx_data[32*lane +: 32]),
        .in_ctrl   (phy_rx_ctrl[4*lane +: 4]),
        .out_valid (lane_valid[lane]),
        .out_word  (lane_word[lane])
      );

      llb_deskew_fifo #(.DEPTH(DEPTH)) u_fifo (
        .wr_clk   (phy_clk),
        .wr_reset (phy_lane_reset),
        .wr_en    (lane_valid[lane]),
        .wr_word  (lane_word[lane]),
        .rd_clk   (core_clk),
        .rd_reset (core_lane_reset),
        .rd_en    (fifo_pop[lane]),
        .rd_valid (fifo_valid[lane]),
        .rd_word  (fifo_word[lane]),
        .rd_count (fifo_count[lane]),
        .scan_en  (1'b0)
      );
    end

    llb_deskew #(.DEPTH(DEPTH)) dut (
      .clk        (core_clk),
      .reset      (core_lane_reset),
      .lane_valid (fifo_valid),
      .lane_word  (fifo_word),
      .lane_count (fifo_count),
      .lane_pop   (fifo_pop),
      .row_valid  (row_valid),
      .row_data   (row_data),
      .row_ctrl   (row_ctrl),
      .locked     (locked),
      .lock_lost  (lock_lost)
    );

    // LINK PARTNER
    // Rows are numbered as they are made. Lane l sends row r no earlier than
    // base_lag[l] rows after it was made, and may fall up to jitter rows
    // further behind by dropping its valid, so the skew between two lanes is
    // their base difference plus at most jitter.
    pattern_t         pattern     = NORMAL;
    int               base_lag [4] = '{0, 0, 0, 0};
    int               jitter      = 0;
    int               row_rate    = 90;    // percent of cycles that make a row
    logic [3:0]       mixed_lanes = '0;    // next row: markers on these lanes only
    int               made        = 0;     // rows made
    int               sent [4]    = '{0, 0, 0, 0};
    int               next_marker = 5;
    int               last_marker = 0;
    logic [3:0][35:0] history [64];
    kind_t            kind [int];
    bit               partner_errors = 0;

    function automatic logic [35:0] data_word(int row, int lane);
      return {4'h0, 24'(row), 6'($urandom), 2'(lane)};
    endfunction

    always @(posedge phy_clk) begin
      if ($urandom_range(99) < row_rate) begin
        kind_t            row_kind;
        logic [3:0][35:0] row_words;
        if (mixed_lanes != 0) begin
          row_kind = MIXED_ROW;
        end
        else if (pattern == CONTINUOUS || (pattern == NORMAL && made >= next_marker)) begin
          row_kind = MARKER_ROW;
        end
        else begin
          row_kind = DATA_ROW;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (row_kind == MARKER_ROW || (row_kind == MIXED_ROW && mixed_lanes[lane])) begin
            row_words[lane] = MARKER_WORD;
          end
          else begin
            row_words[lane] = data_word(made, lane);
          end
        end
        if (row_kind == MARKER_ROW) begin
          next_marker = made + 64;
          last_marker = made;
        end
        mixed_lanes        = '0;
        kind[made]         = row_kind;
        history[made % 64] = row_words;
        made++;
      end

      for (int lane = 0; lane < 4; lane++) begin
        int waiting;
        waiting = made - base_lag[lane] - sent[lane];
        if (waiting > 0 && (waiting > jitter || $urandom_range(99) < 80)) begin
          phy_rx_valid[lane]          <= 1'b1;
          phy_rx_data[32*lane +: 32]  <= history[sent[lane] % 64][lane][31:0];
          phy_rx_ctrl[4*lane +: 4]    <= history[sent[lane] % 64][lane][35:32];
          sent[lane]                  <= sent[lane] + 1;
        end
        else begin
          phy_rx_valid[lane]          <= 1'b0;
          phy_rx_data[32*lane +: 32]  <= $urandom;
          phy_rx_ctrl[4*lane +: 4]    <= 4'($urandom);
        end
      end
    end

    // ROW CHECK
    // Every forwarded row must be one data row, aligned on all four lanes.
    // In lock, rows follow each other with every data row in between; after
    // a reset or a loss of lock the next row may be any later one.
    int errors        = 0;
    int last_row      = -1;
    bit resync        = 1'b1;
    int rows_out      = 0;
    int losses        = 0;
    int expect_losses = 0;

    function automatic int next_data_row(int row);
      int next;
      next = row + 1;
      while (kind.exists(next) && kind[next] != DATA_ROW) begin
        next++;
      end
      return next;
    endfunction

    // Flops start at random in two-state simulation, and a reset synchronizer
    // shows its own start state for two cycles, so each side's checks begin
    // once its reset has been high for three cycles in a row.
    int core_reset_run = 0;
    int phy_reset_run  = 0;
    bit core_armed     = 1'b0;
    bit phy_armed      = 1'b0;

    always @(posedge core_clk) begin
      core_reset_run = (core_lane_reset === 1'b1) ? core_reset_run + 1 : 0;
      core_armed     = core_armed | (core_reset_run >= 3);
    end

    always @(posedge phy_clk) begin
      phy_reset_run = (phy_lane_reset === 1'b1) ? phy_reset_run + 1 : 0;
      phy_armed     = phy_armed | (phy_reset_run >= 3);
    end

    always @(posedge core_clk) begin
      if (core_lane_reset !== 1'b0 || !core_armed) begin
        resync = 1'b1;
      end
      else begin
        if ($isunknown({fifo_pop, row_valid, locked, lock_lost})) begin
          $error("depth %0d: unknown control output out of reset", DEPTH);
          errors++;
        end
        if (lock_lost) begin
          losses++;
          resync = 1'b1;
          if (expect_losses == 0) begin
            $error("depth %0d: unexpected loss of lock", DEPTH);
            errors++;
          end
          else begin
            expect_losses--;
          end
        end
        if (row_valid) begin
          int row;
          bit aligned;
          row     = int'(row_data[31:8]);
          aligned = (row_ctrl == 16'h0);
          for (int lane = 0; lane < 4; lane++) begin
            aligned &= (int'(row_data[32*lane + 8 +: 24]) == row) && (row_data[32*lane +: 2] == 2'(lane));
          end
          if (!aligned) begin
            $error("depth %0d: misaligned row data %h ctrl %h", DEPTH, row_data, row_ctrl);
            errors++;
          end
          else if (!kind.exists(row) || kind[row] != DATA_ROW) begin
            $error("depth %0d: row %0d forwarded but it is not a data row", DEPTH, row);
            errors++;
          end
          else if (!resync && row != next_data_row(last_row)) begin
            $error("depth %0d: row %0d follows %0d, expected %0d", DEPTH, row, last_row, next_data_row(last_row));
            errors++;
          end
          else if (resync && row <= last_row) begin
            $error("depth %0d: row %0d after %0d", DEPTH, row, last_row);
            errors++;
          end
          last_row = row;
          resync   = 1'b0;
          rows_out++;
        end
      end
    end

    // OVERFLOW CHECK
    // Within the tolerance no lane FIFO may refuse a word in lock. Out of
    // lock a lane that holds a marker the others have already passed fills
    // its FIFO and gives the marker up, and the words it then refuses are
    // ones it would have dropped.
    bit legal_skew = 1'b1;
    int refused    = 0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_refuse
      always @(posedge phy_clk) begin
        if (phy_armed && phy_lane_reset === 1'b0 && lane_valid[lane] && g_lane[lane].u_fifo.write_full) begin
          refused++;
          if (legal_skew && locked === 1'b1) begin
            $error("depth %0d: lane %0d FIFO refused a word in lock", DEPTH, lane);
            errors++;
          end
        end
      end
    end

    // SCENARIO
    task automatic phy_rows(int rows);
      int target;
      target = made + rows;
      while (made < target) begin
        @(posedge phy_clk);
      end
    endtask

    task automatic expect_lock(string what, int rows);
      int target;
      target = made + rows;
      while (locked !== 1'b1 && made < target) begin
        @(posedge core_clk);
      end
      if (locked !== 1'b1) begin
        $error("depth %0d, %s: no lock within %0d rows", DEPTH, what, rows);
        errors++;
      end
    endtask

    task automatic expect_steady(string what, int rows);
      int start;
      start = rows_out;
      phy_rows(rows);
      if (locked !== 1'b1) begin
        $error("depth %0d, %s: lock not held", DEPTH, what);
        errors++;
      end
      if (rows_out - start < rows / 2) begin
        $error("depth %0d, %s: only %0d rows out of %0d", DEPTH, what, rows_out - start, rows);
        errors++;
      end
    endtask

    task automatic expect_no_lock(string what, int rows);
      int target;
      target = made + rows;
      while (made < target) begin
        @(posedge core_clk);
        if (locked === 1'b1) begin
          $error("depth %0d, %s: false lock", DEPTH, what);
          errors++;
          break;
        end
      end
    endtask

    // Lags with every lane within the tolerance, one lane at each end.
    task automatic random_lags(int spread);
      int early;
      int late;
      early = $urandom_range(3);
      late  = (early + $urandom_range(1, 3)) % 4;
      for (int lane = 0; lane < 4; lane++) begin
        base_lag[lane] = $urandom_range(0, spread);
      end
      base_lag[early] = 0;
      base_lag[late]  = spread;
      for (int lane = 0; lane < 4; lane++) begin
        sent[lane] = (made > base_lag[lane]) ? made - base_lag[lane] : 0;
      end
    endtask

    task automatic reset_pulse(bit core_side, int length);
      if (core_side) begin
        core_rst_n = 1'b0;
      end
      else begin
        phy_rst_n = 1'b0;
      end
      #(length);
      core_rst_n = 1'b1;
      phy_rst_n  = 1'b1;
    endtask

    initial begin
      case_done[index] = 1'b0;

      // PARTNER ALREADY SENDING
      // The partner runs from time zero at the full tolerance, and the
      // receiver leaves reset at a random point of the marker interval.
      random_lags(TOLERANCE);
      #(50000 + $urandom_range(0, 250000));
      core_rst_n = 1'b1;
      phy_rst_n  = 1'b1;
      expect_lock("start", 200);
      expect_steady("start", 300);

      // EVERY SKEW ON EVERY LANE
      // Each skew from 0 to the tolerance, with the late lane taking turns,
      // one other lane on time and the rest in between; then each lane alone
      // late by the full tolerance. Every trial starts with a PHY reset alone.
      for (int trial = 0; trial <= TOLERANCE + 4; trial++) begin
        int late;
        int skew;
        int early;
        late  = trial % 4;
        skew  = (trial <= TOLERANCE) ? trial : TOLERANCE;
        early = (late + 1 + $urandom_range(2)) % 4;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane == late) begin
            base_lag[lane] = skew;
          end
          else if (lane == early || trial > TOLERANCE) begin
            base_lag[lane] = 0;
          end
          else begin
            base_lag[lane] = $urandom_range(0, skew);
          end
          sent[lane] = made - base_lag[lane];
        end
        reset_pulse(1'b0, 14000 + $urandom_range(0, 6000));
        expect_lock($sformatf("lane %0d late by %0d", late, skew), 200);
        expect_steady($sformatf("lane %0d late by %0d", late, skew), 70);
      end

      // VALID GAPS ON EACH LANE
      jitter = 2;
      random_lags(TOLERANCE - 2);
      reset_pulse(1'b1, 40000);
      expect_lock("lane gaps", 200);
      expect_steady("lane gaps", 400);
      jitter = 0;

      // MISALIGNED MARKER
      // A marker on some lanes only takes the receiver out of lock, and it
      // locks again on the next whole marker row.
      for (int trial = 0; trial < 3; trial++) begin
        logic [3:0] lanes;
        phy_rows($urandom_range(1, 60));
        lanes         = 4'($urandom_range(1, 14));
        expect_losses = 1;
        mixed_lanes   = lanes;
        phy_rows(TOLERANCE + 4);
        if (expect_losses != 0) begin
          $error("depth %0d: markers on lanes %b did not end the lock", DEPTH, lanes);
          errors++;
        end
        expect_lock("after a misaligned marker", 200);
        expect_steady("after a misaligned marker", 100);
      end

      // CONTINUOUS MARKERS
      // Without a plain word before a marker there is no lock.
      pattern = CONTINUOUS;
      random_lags(TOLERANCE);
      reset_pulse(1'b1, 40000);
      expect_no_lock("continuous markers", 400);
      pattern     = NORMAL;
      next_marker = made + 30;
      expect_lock("after continuous markers", 200);
      expect_steady("after continuous markers", 200);

      // NO MARKERS
      // Lock is lost once 2,048 rows have passed without a marker row.
      begin
        int quiet_from;
        pattern       = NO_MARKERS;
        quiet_from    = last_marker;
        expect_losses = 1;
        while (expect_losses != 0 && made < quiet_from + 2200) begin
          @(posedge core_clk);
        end
        if (expect_losses != 0) begin
          $error("depth %0d: lock held through %0d rows without a marker", DEPTH, made - quiet_from);
          errors++;
        end
        else if (made - quiet_from < 2048) begin
          $error("depth %0d: lock lost %0d rows after the last marker", DEPTH, made - quiet_from);
          errors++;
        end
        pattern     = NORMAL;
        next_marker = made + 10;
        expect_lock("after the marker timeout", 200);
        expect_steady("after the marker timeout", 100);
      end

      // SKEW BEYOND THE TOLERANCE
      // A lane that reaches DEPTH - 2 words while holding a marker gives the
      // marker up, so a skew of DEPTH - 2 or more never locks.
      legal_skew = 1'b0;
      random_lags(DEPTH - 2);
      reset_pulse(1'b0, 20000);
      expect_no_lock("skew of the depth less two", 300);
      random_lags(DEPTH);
      reset_pulse(1'b0, 20000);
      expect_no_lock("skew of the depth", 300);
      random_lags(TOLERANCE);
      reset_pulse(1'b0, 20000);
      legal_skew = 1'b1;
      expect_lock("back within the tolerance", 200);
      expect_steady("back within the tolerance", 100);

      $display("depth %2d: %0d rows made, %0d forwarded, %0d losses of lock, %0d words refused out of lock",
               DEPTH, made, rows_out, losses, refused);
      case_errors[index] = errors;
      case_done[index]   = 1'b1;
    end
  end

  // RESULT
  initial begin
    int total;
    wait (&case_done);
    total = 0;
    for (int c = 0; c < CASES; c++) begin
      total += case_errors[c];
    end
    if (total == 0) begin
      $display("PASS tb_llb_deskew");
    end
    else begin
      $fatal(1, "FAIL tb_llb_deskew: %0d errors", total);
    end
    $finish;
  end

endmodule
