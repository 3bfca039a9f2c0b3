// Unit test of the transmit lanes: gearbox, four lane FIFOs and the PHY output register.
`timescale 1ps / 1ps

module tb_llb_tx_lanes;

  localparam logic [127:0] FILLER_DATA = {64'h1C, 64'h1C};
  localparam logic [15:0]  FILLER_CTRL = 16'h0101;

  // CLOCKS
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

  // RESETS
  logic core_rst_n = 1'b0;
  logic phy_rst_n  = 1'b0;
  logic core_reset;
  logic core_phy_reset;
  logic phy_reset;
  logic phy_core_reset;
  logic core_lane_reset;
  logic phy_lane_reset;

  llb_reset_sync u_core_rst     (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .reset(core_reset));
  llb_reset_sync u_core_phy_rst (.clk(core_clk), .rst_n(phy_rst_n),  .test_mode(1'b0), .reset(core_phy_reset));
  llb_reset_sync u_phy_rst      (.clk(phy_clk),  .rst_n(phy_rst_n),  .test_mode(1'b0), .reset(phy_reset));
  llb_reset_sync u_phy_core_rst (.clk(phy_clk),  .rst_n(core_rst_n), .test_mode(1'b0), .reset(phy_core_reset));

  assign core_lane_reset = core_reset | core_phy_reset;
  assign phy_lane_reset  = phy_reset | phy_core_reset;

  // DEVICE
  logic             row_valid = 1'b0;
  logic             row_ready;
  logic [127:0]     row_data  = '0;
  logic [15:0]      row_ctrl  = '0;
  logic [1:0]       row_fill  = '0;
  logic [3:0]       fifo_write;
  logic [3:0][35:0] fifo_word;
  logic [3:0]       fifo_full;
  logic [3:0]       lane_valid;
  logic [3:0][35:0] lane_word;
  logic             lane_pop;
  logic [127:0]     tx_data;
  logic [15:0]      tx_ctrl;
  logic [3:0]       tx_valid;

  llb_tx_gearbox u_gearbox (
    .clk        (core_clk),
    .reset      (core_lane_reset),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_ctrl   (row_ctrl),
    .row_fill   (row_fill),
    .lane_write (fifo_write),
    .lane_word  (fifo_word),
    .lane_full  (fifo_full)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    llb_tx_lane_fifo u_fifo (
      .wr_clk   (core_clk),
      .wr_reset (core_lane_reset),
      .wr_en    (fifo_write[lane]),
      .wr_word  (fifo_word[lane]),
      .wr_full  (fifo_full[lane]),
      .rd_clk   (phy_clk),
      .rd_reset (phy_lane_reset),
      .rd_en    (lane_pop),
      .rd_valid (lane_valid[lane]),
      .rd_word  (lane_word[lane]),
      .scan_en  (1'b0)
    );
  end

  llb_tx_lane_out u_lane_out (
    .clk        (phy_clk),
    .reset      (phy_lane_reset),
    .lane_valid (lane_valid),
    .lane_word  (lane_word),
    .lane_pop   (lane_pop),
    .tx_data    (tx_data),
    .tx_ctrl    (tx_ctrl),
    .tx_valid   (tx_valid)
  );

  // SCOREBOARD
  int            errors    = 0;
  int            sent      = 0;
  int            received  = 0;
  int            fillers   = 0;
  int            resets    = 0;
  int            send_rate = 100;
  bit            sending   = 1'b0;
  bit            resetting = 1'b1;
  logic [143:0]  expected [$];             // {ctrl, data} of each accepted row
  logic [23:0]   row_number = '0;

  // Each side's checks begin once its reset has been high for three
  // cycles in a row, since flops start at random in two-state simulation.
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

  // What the lanes carry for a row, with filler words in place.
  function automatic logic [143:0] lane_image(logic [127:0] data, logic [15:0] ctrl, logic [1:0] fill);
    logic [127:0] image_data;
    logic [15:0]  image_ctrl;
    image_data = data;
    image_ctrl = ctrl;
    for (int word = 0; word < 2; word++) begin
      if (fill[word]) begin
        image_data[64*word +: 64] = 64'h1C;
        image_ctrl[8*word +: 8]   = 8'h01;
      end
    end
    return {image_ctrl, image_data};
  endfunction

  // SOURCE
  // A row is held until taken. Rows never fill both words, so that no data
  // row looks like an idle filler row.
  // Registered outputs show the reset that the previous edge took.
  logic core_reset_before = 1'b0;
  logic phy_reset_before  = 1'b0;

  always @(posedge core_clk) begin
    if (core_armed && core_reset_before === 1'b1 && row_ready !== 1'b0) begin
      $error("row_ready while the lanes are in reset");
      errors++;
    end
    if (core_armed && core_reset_before === 1'b0 && $isunknown({row_ready, fifo_write})) begin
      $error("unknown row_ready out of reset");
      errors++;
    end
    core_reset_before <= core_lane_reset;

    if (row_valid && row_ready && core_lane_reset === 1'b0) begin
      expected.push_back(lane_image(row_data, row_ctrl, row_fill));
      sent++;
    end

    if (!(row_valid && !row_ready)) begin
      if (sending && core_lane_reset === 1'b0 && $urandom_range(99) < send_rate) begin
        row_valid <= 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          row_data[32*lane +: 32] <= {row_number, 6'($urandom), 2'(lane)};
        end
        row_ctrl   <= 16'($urandom) & 16'hFEFE;
        row_fill   <= 2'($urandom_range(0, 2));
        row_number <= row_number + 1'b1;
      end
      else begin
        row_valid <= 1'b0;
      end
    end
  end

  // SINK
  always @(posedge phy_clk) begin
    // A core reset clears the FIFO entries a PHY cycle or two before the PHY
    // side's own reset arrives, so rows sent in that gap are not checked.
    if (core_armed && phy_armed && core_lane_reset === 1'b1 && phy_reset_before === 1'b1 && resetting) begin
      expected.delete();
      resetting = 1'b0;
    end

    if (phy_armed && phy_reset_before === 1'b1) begin
      if (tx_valid !== 4'h0 || tx_data !== FILLER_DATA || tx_ctrl !== FILLER_CTRL) begin
        $error("lanes in reset send valid %b data %h ctrl %h", tx_valid, tx_data, tx_ctrl);
        errors++;
      end
    end

    if (phy_armed && phy_reset_before === 1'b0 && !resetting) begin
      if ($isunknown({tx_valid, tx_ctrl, lane_pop})) begin
        $error("unknown control output out of reset");
        errors++;
      end
      if (tx_valid !== 4'hF) begin
        $error("tx_valid %b outside reset", tx_valid);
        errors++;
      end
      if (tx_data === FILLER_DATA && tx_ctrl === FILLER_CTRL) begin
        fillers++;
      end
      else if (expected.size() == 0) begin
        $error("row %h ctrl %h sent with none expected", tx_data, tx_ctrl);
        errors++;
      end
      else if ({tx_ctrl, tx_data} !== expected[0]) begin
        $error("row %h ctrl %h sent, expected %h", tx_data, tx_ctrl, expected[0]);
        errors++;
        void'(expected.pop_front());
      end
      else begin
        void'(expected.pop_front());
        received++;
      end
    end
    phy_reset_before <= phy_lane_reset;
  end

  // SCENARIO
  // A pulse starts only with both sides out of reset, so that the queue is
  // cleared by this pulse and not by the end of the last one.
  task automatic pulse_reset(bit core_side);
    while (core_lane_reset !== 1'b0 || phy_lane_reset !== 1'b0) begin
      @(posedge phy_clk);
    end
    repeat (2) @(posedge phy_clk);
    resetting = 1'b1;
    resets++;
    if (core_side) begin
      core_rst_n = 1'b0;
    end
    else begin
      phy_rst_n = 1'b0;
    end
    #($urandom_range(14000, 40000));
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
  endtask

  initial begin
    #(20000);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    sending    = 1'b1;

    for (int cycle = 0; cycle < 30000; cycle++) begin
      @(posedge core_clk);
      if (cycle % 211 == 0) begin
        send_rate = $urandom_range(5, 100);
      end
      if (cycle == 6000 || cycle == 15000) begin
        pulse_reset(cycle < 10000);
      end
      else if ($urandom_range(3999) == 0) begin
        pulse_reset(1'($urandom_range(1)));
      end
    end

    // DRAIN
    sending = 1'b0;
    repeat (200) @(posedge phy_clk);
    if (expected.size() != 0) begin
      $error("%0d rows never sent", expected.size());
      errors++;
    end
    if (fillers == 0) begin
      $error("no filler row seen");
      errors++;
    end

    $display("%0d rows taken, %0d sent, %0d filler rows, %0d resets", sent, received, fillers, resets);
    if (errors == 0) begin
      $display("PASS tb_llb_tx_lanes");
    end
    else begin
      $fatal(1, "FAIL tb_llb_tx_lanes: %0d errors", errors);
    end
    $finish;
  end

endmodule
