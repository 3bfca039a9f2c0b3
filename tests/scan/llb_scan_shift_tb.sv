`timescale 1ns/1ps

module llb_scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      RANDOM_CYCLES = 2 * LONGEST_CHAIN;
  localparam int      FLUSH_CYCLES  = LONGEST_CHAIN + 4;
  localparam int      CYCLES        = RANDOM_CYCLES + FLUSH_CYCLES;
  localparam int      MIN_COMPARED  = 64;      // fewest bits for a match found in diagnosis

  // PORTS
  logic                   core_clk;
  logic                   phy_clk;
  logic                   ring_clk;
  logic                   core_rst_n;
  logic                   phy_rst_n;
  logic                   ring_rst_n;
  logic                   isp_valid;
  logic                   isp_ready;
  logic [63:0]            isp_data;
  logic [7:0]             isp_keep;
  logic                   isp_last;
  logic                   isp_tc;
  logic                   isp_error;
  logic                   cam_valid;
  logic                   cam_ready;
  logic [63:0]            cam_data;
  logic [7:0]             cam_keep;
  logic                   cam_last;
  logic                   cam_tc;
  logic [127:0]           phy_rx_data;
  logic [15:0]            phy_rx_ctrl;
  logic [3:0]             phy_rx_valid;
  logic [127:0]           phy_tx_data;
  logic [15:0]            phy_tx_ctrl;
  logic [3:0]             phy_tx_valid;
  logic                   ring_in_valid;
  logic [15:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  llb_bridge dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_clk        (phy_clk),
    .phy_rst_n      (phy_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .isp_valid      (isp_valid),
    .isp_ready      (isp_ready),
    .isp_data       (isp_data),
    .isp_keep       (isp_keep),
    .isp_last       (isp_last),
    .isp_tc         (isp_tc),
    .isp_error      (isp_error),
    .cam_valid      (cam_valid),
    .cam_ready      (cam_ready),
    .cam_data       (cam_data),
    .cam_keep       (cam_keep),
    .cam_last       (cam_last),
    .cam_tc         (cam_tc),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_ctrl    (phy_rx_ctrl),
    .phy_rx_valid   (phy_rx_valid),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_ctrl    (phy_tx_ctrl),
    .phy_tx_valid   (phy_tx_valid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The tester pulses the three clocks together.
  initial begin
    core_clk = 1'b0;
    phy_clk  = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      core_clk = ~core_clk;
      phy_clk  = ~phy_clk;
      ring_clk = ~ring_clk;
    end
  end

  // SHIFT PATTERNS
  // Every chain has its own xorshift sequence, then the flush pattern 0011.
  logic [31:0]            state [SCAN_CHAINS];
  bit                     shifted_in [SCAN_CHAINS][CYCLES];
  logic                   shifted_out [SCAN_CHAINS][CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic bit input_bit(int chain, int cycle);
    if (cycle >= RANDOM_CYCLES) begin
      return ((cycle - RANDOM_CYCLES) % 4) >= 2;
    end
    state[chain] = next_state(state[chain]);
    return state[chain][31];
  endfunction

  // A chain of length L shows the bit taken at clock edge k on scan_out
  // after edge k + L - 1, so the sample after edge k holds the input of
  // edge k - L + 1.
  function automatic int count_mismatches(int chain, int source, int length, bit inverted,
                                          output int unknown, output int first_bad);
    int mismatches;
    mismatches = 0;
    unknown = 0;
    first_bad = -1;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if ($isunknown(shifted_out[chain][cycle])) begin
        unknown++;
      end
      else if (shifted_out[chain][cycle] !== (shifted_in[source][cycle - length + 1] ^ inverted)) begin
        mismatches++;
      end
      else begin
        continue;
      end
      if (first_bad < 0) begin
        first_bad = cycle;
      end
    end
    return mismatches;
  endfunction

  // DIAGNOSIS
  // A broken chain is matched against every scan input, delay and polarity,
  // with unknown samples skipped, to tell where its output comes from.
  function automatic string find_source(int chain);
    int known;
    known = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      known += !$isunknown(shifted_out[chain][cycle]);
    end
    if (known < MIN_COMPARED) begin
      return $sformatf("scan_out[%0d] is known in %0d of %0d cycles", chain, known, CYCLES);
    end
    for (int source = 0; source < SCAN_CHAINS; source++) begin
      for (int length = 1; length <= CYCLES - MIN_COMPARED; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          int compared;
          bit matched;
          compared = 0;
          matched = 1'b1;
          for (int cycle = length - 1; cycle < CYCLES && matched; cycle++) begin
            if (!$isunknown(shifted_out[chain][cycle])) begin
              matched = shifted_out[chain][cycle] === (shifted_in[source][cycle - length + 1] ^ inverted[0]);
              compared++;
            end
          end
          if (matched && compared >= MIN_COMPARED) begin
            return $sformatf("scan_out[%0d] follows scan_in[%0d] at %0d cycles%s", chain, source, length,
                             inverted ? ", inverted" : "");
          end
        end
      end
    end
    return $sformatf("scan_out[%0d] follows no scan input", chain);
  endfunction

  // SHIFT
  int failures;

  initial begin
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    core_rst_n    = 1'b1;
    phy_rst_n     = 1'b1;
    ring_rst_n    = 1'b1;
    isp_ready     = 1'b0;
    cam_valid     = 1'b0;
    cam_data      = '0;
    cam_keep      = '0;
    cam_last      = 1'b0;
    cam_tc        = 1'b0;
    phy_rx_data   = '0;
    phy_rx_ctrl   = '0;
    phy_rx_valid  = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        state[chain] = (32'h9e3779b9 * (chain + 1)) ^ seed;
        if (state[chain] == 0) begin
          state[chain] = 32'h1;
        end
      end
    end

    // Inputs change at the falling edge, outputs are read just before it.
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      shifted_in[chain][0] = input_bit(chain, 0);
      scan_in[chain] = shifted_in[chain][0];
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge core_clk);
      #(SHIFT_PERIOD / 2 - 0.1);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end
      #0.1;
      if (cycle + 1 < CYCLES) begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          shifted_in[chain][cycle + 1] = input_bit(chain, cycle + 1);
          scan_in[chain] = shifted_in[chain][cycle + 1];
        end
      end
    end

    // RESULTS
    failures = 0;
    for (int index = 0; index < FILE_FAULTS; index++) begin
      $display("ERROR chains file: %s", file_fault(index));
      failures++;
    end
    $display("%0d shift cycles at %0.0f ns: %0d random, then %0d of the flush pattern 0011",
             CYCLES, SHIFT_PERIOD, RANDOM_CYCLES, FLUSH_CYCLES);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int    length;
      int    mismatches;
      int    unknown;
      int    first_bad;
      string label;
      string reasons;
      length = chain_length(chain);
      label = $sformatf("chain %2d %s length %0d %s", chain, chain_clock(chain), length,
                        chain_inverts(chain) ? "inverted" : "not inverted");
      reasons = "";
      if (length < 1 || length > CYCLES - MIN_COMPARED) begin
        reasons = "no length that this run can check";
      end
      else begin
        mismatches = count_mismatches(chain, chain, length, chain_inverts(chain), unknown, first_bad);
        if (mismatches != 0 || unknown != 0) begin
          reasons = $sformatf("%0d of %0d bits wrong and %0d unknown from cycle %0d, %s", mismatches,
                              CYCLES - length + 1, unknown, first_bad, find_source(chain));
        end
      end
      if (chain_fault(chain) != "") begin
        reasons = {reasons, reasons == "" ? "" : "; ", chain_fault(chain)};
      end
      if (reasons == "") begin
        $display("%s, %0d bits PASS", label, CYCLES - length + 1);
      end
      else begin
        $display("%s, FAIL: %s", label, reasons);
        failures++;
      end
    end

    // FLUSH
    // Every output must be known once the flush pattern has filled the chains.
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        $display("ERROR flush: scan_out[%0d] is unknown after %0d cycles", chain, CYCLES);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
