// Unit test of the receive lane FIFO at every even depth, on two unrelated clocks.
`timescale 1ps / 1ps

module tb_llb_deskew_fifo;

  localparam int CASES = 9;                // depths 8, 10, ... 24

  logic [CASES-1:0] case_done;
  int               case_errors [CASES];

  // CLOCKS
  // All cases share the two clocks, because every clock edge costs a pass
  // over all of them in a two-state simulator. The periods change by phase:
  // PHY writer and core reader, then a writer faster than the reader so the
  // FIFO runs full, then nearly equal clocks whose phase slides slowly.
  int   write_half = 1715;
  int   read_half  = 455;
  int   phase      = 0;                  // 3 is the drain
  logic wr_clk     = 1'b0;
  logic rd_clk     = 1'b0;

  initial begin
    #($urandom_range(1, 1000));
    forever begin
      #(write_half) wr_clk = ~wr_clk;
    end
  end

  initial begin
    forever begin
      #(read_half) rd_clk = ~rd_clk;
    end
  end

  initial begin
    #12us;
    write_half = 550;
    read_half  = 1450;
    phase      = 1;
    #16us;
    write_half = 500;
    read_half  = 503;
    phase      = 2;
    #8us;
    phase      = 3;
  end

  for (genvar index = 0; index < CASES; index++) begin : g_case
    localparam int DEPTH = 8 + 2 * index;

    // RESETS
    // Each side takes both sources through its own synchronizers, as the top does.
    logic write_source_n = 1'b0;
    logic read_source_n  = 1'b0;
    logic write_own;
    logic write_other;
    logic read_own;
    logic read_other;
    logic wr_reset;
    logic rd_reset;

    llb_reset_sync u_write_own   (.clk(wr_clk), .rst_n(write_source_n), .test_mode(1'b0), .reset(write_own));
    llb_reset_sync u_write_other (.clk(wr_clk), .rst_n(read_source_n),  .test_mode(1'b0), .reset(write_other));
    llb_reset_sync u_read_own    (.clk(rd_clk), .rst_n(read_source_n),  .test_mode(1'b0), .reset(read_own));
    llb_reset_sync u_read_other  (.clk(rd_clk), .rst_n(write_source_n), .test_mode(1'b0), .reset(read_other));

    assign wr_reset = write_own | write_other;
    assign rd_reset = read_own | read_other;

    // DEVICE
    logic        wr_en   = 1'b0;
    logic [35:0] wr_word = '0;
    logic        rd_en   = 1'b0;
    logic        rd_valid;
    logic [35:0] rd_word;
    logic [4:0]  rd_count;

    llb_deskew_fifo #(.DEPTH(DEPTH)) dut (
      .wr_clk   (wr_clk),
      .wr_reset (wr_reset),
      .wr_en    (wr_en),
      .wr_word  (wr_word),
      .rd_clk   (rd_clk),
      .rd_reset (rd_reset),
      .rd_en    (rd_en),
      .rd_valid (rd_valid),
      .rd_word  (rd_word),
      .rd_count (rd_count),
      .scan_en  (1'b0)
    );

    // SCOREBOARD
    logic [35:0] expected [$];
    int          write_rate  = 100;        // percent of cycles with a write attempt
    int          read_rate   = 100;
    bit          writing     = 1'b0;
    bit          resetting   = 1'b1;
    int          errors      = 0;
    int          accepted    = 0;
    int          dropped     = 0;
    int          delivered   = 0;
    int          full_seen   = 0;
    int          max_count   = 0;
    int          resets      = 0;
    logic [31:0] sequence_number = '0;

    // WRITER
    // A word counts as written if the FIFO was not full at the sampling edge.
    // Attempts while full carry a tag and must never come out.
    always @(posedge wr_clk) begin
      if (wr_en && wr_reset === 1'b0) begin
        if (!dut.write_full) begin
          expected.push_back(wr_word);
          accepted++;
        end
        else begin
          dropped++;
        end
      end
      if (dut.write_full === 1'b1 && wr_reset === 1'b0) begin
        full_seen++;
      end

      if (writing && wr_reset === 1'b0 && $urandom_range(99) < write_rate) begin
        wr_en           <= 1'b1;
        wr_word         <= {4'($urandom), sequence_number};
        sequence_number <= sequence_number + 1;
      end
      else begin
        wr_en   <= 1'b0;
        wr_word <= 36'($urandom);
      end
    end

    // READER
    always @(posedge rd_clk) begin
      if (read_armed && write_armed && rd_reset === 1'b1 && wr_reset === 1'b1 && resetting) begin
        expected.delete();
        resetting = 1'b0;
      end

      if (rd_reset === 1'b0 && !resetting) begin
        if ($isunknown({rd_valid, rd_count})) begin
          $error("depth %0d: unknown control output out of reset", DEPTH);
          errors++;
        end
        if (rd_count > 5'(DEPTH + 1)) begin
          $error("depth %0d: count %0d above %0d", DEPTH, rd_count, DEPTH + 1);
          errors++;
        end
        if (int'(rd_count) > expected.size()) begin
          $error("depth %0d: count %0d ahead of %0d words held", DEPTH, rd_count, expected.size());
          errors++;
        end
        if (int'(rd_count) > max_count) begin
          max_count = int'(rd_count);
        end

        if (rd_en && rd_valid) begin
          if (expected.size() == 0) begin
            $error("depth %0d: word %h delivered with none expected", DEPTH, rd_word);
            errors++;
          end
          else if (rd_word !== expected[0]) begin
            $error("depth %0d: got %h, expected %h", DEPTH, rd_word, expected[0]);
            errors++;
            void'(expected.pop_front());
          end
          else begin
            void'(expected.pop_front());
            delivered++;
          end
        end
      end

      rd_en <= ($urandom_range(99) < read_rate);
    end

    // GRAY CODE
    // Outside reset each pointer crossing changes exactly one bit per step.
    logic [$bits(dut.write_gray)-1:0] last_write_gray;
    logic [$bits(dut.fetch_gray)-1:0] last_fetch_gray;

    // Flops start at random in two-state simulation, and a reset synchronizer
    // shows its own start state for two cycles, so each side's checks begin
    // once its reset has been high for three cycles in a row.
    int write_reset_run = 0;
    int read_reset_run  = 0;
    bit write_armed     = 1'b0;
    bit read_armed      = 1'b0;

    always @(posedge wr_clk) begin
      write_reset_run = (wr_reset === 1'b1) ? write_reset_run + 1 : 0;
      write_armed     = write_armed | (write_reset_run >= 3);
    end

    always @(posedge rd_clk) begin
      read_reset_run = (rd_reset === 1'b1) ? read_reset_run + 1 : 0;
      read_armed     = read_armed | (read_reset_run >= 3);
    end

    always @(posedge wr_clk) begin
      if (write_armed && wr_reset === 1'b0 && dut.write_gray !== last_write_gray && $countones(dut.write_gray ^ last_write_gray) != 1) begin
        $error("depth %0d: write pointer %b to %b", DEPTH, last_write_gray, dut.write_gray);
        errors++;
      end
      last_write_gray <= dut.write_gray;
    end

    always @(posedge rd_clk) begin
      if (read_armed && rd_reset === 1'b0 && dut.fetch_gray !== last_fetch_gray && $countones(dut.fetch_gray ^ last_fetch_gray) != 1) begin
        $error("depth %0d: fetch pointer %b to %b", DEPTH, last_fetch_gray, dut.fetch_gray);
        errors++;
      end
      last_fetch_gray <= dut.fetch_gray;
    end

    // SCENARIO
    task automatic pulse_reset(bit write_side);
      int slow_half;
      slow_half = (write_half > read_half) ? write_half : read_half;
      // A pulse starts only with both sides out of reset, so that the queue
      // is cleared by this pulse and not by the end of the last one.
      while (wr_reset !== 1'b0 || rd_reset !== 1'b0) begin
        @(posedge wr_clk);
      end
      repeat (2) @(posedge wr_clk);
      resetting = 1'b1;
      resets++;
      if (write_side) begin
        write_source_n = 1'b0;
      end
      else begin
        read_source_n = 1'b0;
      end
      #(2 * slow_half * $urandom_range(4, 6) + $urandom_range(0, 999));
      write_source_n = 1'b1;
      read_source_n  = 1'b1;
    endtask

    initial begin
      case_done[index] = 1'b0;
      #(20000 + 100 * index);
      write_source_n = 1'b1;
      read_source_n  = 1'b1;
      writing        = 1'b1;

      // TRAFFIC
      // Rates change every 97 read cycles. Each side resets once at a set
      // point, and either side about once in 2,000 cycles besides.
      for (int cycle = 0; phase < 3; cycle++) begin
        @(posedge rd_clk);
        if (cycle % 97 == 0) begin
          write_rate = $urandom_range(10, 100);
          read_rate  = $urandom_range(5, 100);
        end
        if (cycle == 3000 + 50 * index || cycle == 9000 + 50 * index) begin
          pulse_reset(cycle < 9000);
        end
        else if ($urandom_range(1999) == 0) begin
          pulse_reset(1'($urandom_range(1)));
        end
      end

      // DRAIN
      writing   = 1'b0;
      read_rate = 100;
      repeat (20) @(posedge rd_clk);
      if (int'(rd_count) != expected.size()) begin
        $error("depth %0d: idle count %0d, %0d words held", DEPTH, rd_count, expected.size());
        errors++;
      end
      for (int cycle = 0; cycle < 200 && expected.size() > 0; cycle++) begin
        @(posedge rd_clk);
      end
      repeat (20) @(posedge rd_clk);
      if (expected.size() != 0) begin
        $error("depth %0d: %0d words never delivered", DEPTH, expected.size());
        errors++;
      end
      if (full_seen == 0 || dropped == 0) begin
        $error("depth %0d: the FIFO never ran full", DEPTH);
        errors++;
      end
      $display("depth %2d: %0d written, %0d delivered, %0d refused while full, highest count %0d, %0d resets",
               DEPTH, accepted, delivered, dropped, max_count, resets);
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
      $display("PASS tb_llb_deskew_fifo");
    end
    else begin
      $fatal(1, "FAIL tb_llb_deskew_fifo: %0d errors", total);
    end
    $finish;
  end

endmodule
