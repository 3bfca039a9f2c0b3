// Unit test of the reset synchronizer: assertion, release, pulse length and test bypass.
`timescale 1ps / 1ps

module tb_llb_reset_sync;

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;
  logic reset;
  int   errors    = 0;

  llb_reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  always begin
    #500 clk = ~clk;
  end

  // Edges until reset reads v, at most limit.
  task automatic edges_until(logic value, int limit, output int edges);
    edges = 0;
    while (reset !== value && edges < limit) begin
      @(posedge clk);
      #1;
      edges++;
    end
  endtask

  // Cycles that reset stays high from now on, at most limit.
  task automatic high_cycles(int limit, output int cycles);
    cycles = 0;
    while (reset === 1'b1 && cycles < limit) begin
      @(posedge clk);
      #1;
      cycles++;
    end
  endtask

  initial begin
    int edges;
    int cycles;
    int shortest;

    repeat (8) @(posedge clk);
    #1;
    if (reset !== 1'b1) begin
      $error("reset not asserted while rst_n is low from the start");
      errors++;
    end

    // RELEASE AND ASSERTION
    // The reset leaves on the fifth edge after rst_n rises and arrives by
    // the second edge after rst_n falls, wherever in the cycle they move.
    for (int trial = 0; trial < 50; trial++) begin
      #($urandom_range(1, 999));
      rst_n = 1'b1;
      edges_until(1'b0, 20, edges);
      if (edges != 5) begin
        $error("release took %0d edges", edges);
        errors++;
      end
      repeat ($urandom_range(0, 5)) @(posedge clk);
      #($urandom_range(1, 999));
      rst_n = 1'b0;
      edges_until(1'b1, 20, edges);
      if (edges > 2) begin
        $error("assertion took %0d edges", edges);
        errors++;
      end
      repeat ($urandom_range(1, 6)) @(posedge clk);
    end

    // PULSE LENGTH
    // A pulse held across two edges or more gives at least five cycles.
    // A pulse between two edges is still caught and gives three.
    rst_n = 1'b1;
    edges_until(1'b0, 20, edges);
    shortest = 100;
    for (int trial = 0; trial < 40; trial++) begin
      bit short_pulse;
      short_pulse = (trial % 2 == 0);
      repeat (8) @(posedge clk);
      #($urandom_range(1, 400));
      rst_n = 1'b0;
      if (short_pulse) begin
        #($urandom_range(1, 90));
      end
      else begin
        repeat ($urandom_range(2, 5)) @(posedge clk);
        #($urandom_range(1, 999));
      end
      rst_n = 1'b1;
      edges_until(1'b1, 20, edges);
      high_cycles(40, cycles);
      if (short_pulse && cycles < 3) begin
        $error("a pulse between edges gave %0d cycles of reset", cycles);
        errors++;
      end
      if (!short_pulse && cycles < 5) begin
        $error("a pulse across edges gave %0d cycles of reset", cycles);
        errors++;
      end
      if (short_pulse && cycles < shortest) begin
        shortest = cycles;
      end
    end

    // TEST MODE
    // The pin bypasses the chain, two edges ahead of the output.
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    for (int trial = 0; trial < 20; trial++) begin
      #($urandom_range(1, 999));
      rst_n = ~rst_n;
      edges_until(~rst_n, 10, edges);
      if (edges != 2) begin
        $error("test mode: reset followed the pin after %0d edges", edges);
        errors++;
      end
    end

    $display("shortest reset from a pulse between edges: %0d cycles", shortest);
    if (errors == 0) begin
      $display("PASS tb_llb_reset_sync");
    end
    else begin
      $fatal(1, "FAIL tb_llb_reset_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
