// CSI-2 over M-PHY link-layer bridge, top level.
module llb_bridge #(
  parameter int DESKEW_DEPTH = 24,
  parameter int SCAN_CHAINS  = 32
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   phy_clk,
  input  logic                   phy_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // ISP, receive packets out
  output logic                   isp_valid,
  input  logic                   isp_ready,
  output logic [63:0]            isp_data,
  output logic [7:0]             isp_keep,
  output logic                   isp_last,
  output logic                   isp_tc,
  output logic                   isp_error,

  // camera-control fabric, packets in
  input  logic                   cam_valid,
  output logic                   cam_ready,
  input  logic [63:0]            cam_data,
  input  logic [7:0]             cam_keep,
  input  logic                   cam_last,
  input  logic                   cam_tc,

  // PHY lanes
  input  logic [127:0]           phy_rx_data,
  input  logic [15:0]            phy_rx_ctrl,
  input  logic [3:0]             phy_rx_valid,
  output logic [127:0]           phy_tx_data,
  output logic [15:0]            phy_tx_ctrl,
  output logic [3:0]             phy_tx_valid,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  // Each domain gets its own reset and a copy of every foreign reset that
  // clears a crossing it shares. All are active high and synchronous.
  logic core_reset;                // core logic
  logic core_phy_reset;            // PHY reset seen in the core domain
  logic core_ring_reset;           // ring reset seen in the core domain
  logic phy_reset;                 // PHY logic
  logic phy_core_reset;            // core reset seen in the PHY domain
  logic ring_reset;                // ring logic
  logic ring_core_reset;           // core reset seen in the ring domain

  llb_reset_sync u_core_rst      (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .reset(core_reset));
  llb_reset_sync u_core_phy_rst  (.clk(core_clk), .rst_n(phy_rst_n),  .test_mode(test_mode), .reset(core_phy_reset));
  llb_reset_sync u_core_ring_rst (.clk(core_clk), .rst_n(ring_rst_n), .test_mode(test_mode), .reset(core_ring_reset));
  llb_reset_sync u_phy_rst       (.clk(phy_clk),  .rst_n(phy_rst_n),  .test_mode(test_mode), .reset(phy_reset));
  llb_reset_sync u_phy_core_rst  (.clk(phy_clk),  .rst_n(core_rst_n), .test_mode(test_mode), .reset(phy_core_reset));
  llb_reset_sync u_ring_rst      (.clk(ring_clk), .rst_n(ring_rst_n), .test_mode(test_mode), .reset(ring_reset));
  llb_reset_sync u_ring_core_rst (.clk(ring_clk), .rst_n(core_rst_n), .test_mode(test_mode), .reset(ring_core_reset));

  logic phy_lane_reset;            // PHY side of both lane FIFO directions
  logic core_lane_reset;           // core side of both lane FIFO directions

  assign phy_lane_reset  = phy_reset | phy_core_reset;
  assign core_lane_reset = core_reset | core_phy_reset;

  // RECEIVE LANES
  logic [3:0]       rx_lane_valid;
  logic [3:0][35:0] rx_lane_word;
  logic [3:0]       rx_fifo_valid;
  logic [3:0][35:0] rx_fifo_word;
  logic [3:0][4:0]  rx_fifo_count;
  logic [3:0]       rx_fifo_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_lane
    llb_rx_lane u_rx_lane (
      .clk       (phy_clk),
      .reset     (phy_lane_reset),
      .in_valid  (phy_rx_valid[lane]),
      .in_data   (phy_rx_data[32*lane +: 32]),
      .in_ctrl   (phy_rx_ctrl[4*lane +: 4]),
      .out_valid (rx_lane_valid[lane]),
      .out_word  (rx_lane_word[lane])
    );

    llb_deskew_fifo #(.DEPTH(DESKEW_DEPTH)) u_deskew_fifo (
      .wr_clk    (phy_clk),
      .wr_reset  (phy_lane_reset),
      .wr_en     (rx_lane_valid[lane]),
      .wr_word   (rx_lane_word[lane]),
      .rd_clk    (core_clk),
      .rd_reset  (core_lane_reset),
      .rd_en     (rx_fifo_pop[lane]),
      .rd_valid  (rx_fifo_valid[lane]),
      .rd_word   (rx_fifo_word[lane]),
      .rd_count  (rx_fifo_count[lane]),
      .scan_en   (scan_en)
    );
  end

  logic         rx_row_valid;
  logic [127:0] rx_row_data;
  logic [15:0]  rx_row_ctrl;
  logic         rx_locked;
  logic         rx_lock_lost;

  llb_deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew (
    .clk         (core_clk),
    .reset       (core_lane_reset),
    .lane_valid  (rx_fifo_valid),
    .lane_word   (rx_fifo_word),
    .lane_count  (rx_fifo_count),
    .lane_pop    (rx_fifo_pop),
    .row_valid   (rx_row_valid),
    .row_data    (rx_row_data),
    .row_ctrl    (rx_row_ctrl),
    .locked      (rx_locked),
    .lock_lost   (rx_lock_lost)
  );

  // RECEIVE PATH
  logic         link_up;
  logic         partner_restart;
  logic         ctl_valid;
  logic         ctl_is_init;
  logic [63:0]  ctl_word;
  logic [1:0][4:0]  rx_expected_seq;
  logic [1:0]       rx_nak_request;
  logic [1:0]       rx_duplicate;
  logic [1:0][10:0] rx_credit_limit;
  logic [1:0]       stat_crc_error;
  logic [1:0]       stat_dropped;

  llb_rx_path u_rx_path (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .row_valid        (rx_row_valid),
    .row_data         (rx_row_data),
    .row_ctrl         (rx_row_ctrl),
    .link_up          (link_up),
    .partner_restart  (partner_restart),
    .ctl_valid        (ctl_valid),
    .ctl_is_init      (ctl_is_init),
    .ctl_word         (ctl_word),
    .expected_seq     (rx_expected_seq),
    .nak_request      (rx_nak_request),
    .duplicate        (rx_duplicate),
    .credit_limit     (rx_credit_limit),
    .stat_crc_error   (stat_crc_error),
    .stat_dropped     (stat_dropped),
    .isp_valid        (isp_valid),
    .isp_ready        (isp_ready),
    .isp_data         (isp_data),
    .isp_keep         (isp_keep),
    .isp_last         (isp_last),
    .isp_tc           (isp_tc),
    .isp_error        (isp_error)
  );

  // TRANSMIT PATH
  logic         tx_row_valid;
  logic         tx_row_ready;
  logic [127:0] tx_row_data;
  logic [15:0]  tx_row_ctrl;
  logic [1:0]   tx_row_fill;
  logic         cfg_link_enable;
  logic [15:0]  cfg_replay_timeout;
  logic [1:0]   link_state;
  logic         stat_nak_sent;
  logic [1:0]   stat_replay;
  logic         stat_restart;

  llb_tx_path u_tx_path (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cam_valid        (cam_valid),
    .cam_ready        (cam_ready),
    .cam_data         (cam_data),
    .cam_keep         (cam_keep),
    .cam_last         (cam_last),
    .cam_tc           (cam_tc),
    .rx_locked        (rx_locked),
    .rx_lock_lost     (rx_lock_lost),
    .ctl_valid        (ctl_valid),
    .ctl_is_init      (ctl_is_init),
    .ctl_word         (ctl_word),
    .rx_expected_seq  (rx_expected_seq),
    .rx_nak_request   (rx_nak_request),
    .rx_duplicate     (rx_duplicate),
    .rx_credit_limit  (rx_credit_limit),
    .cfg_link_enable  (cfg_link_enable),
    .cfg_replay_timeout (cfg_replay_timeout),
    .link_state       (link_state),
    .link_up          (link_up),
    .partner_restart  (partner_restart),
    .stat_nak_sent    (stat_nak_sent),
    .stat_replay      (stat_replay),
    .stat_restart     (stat_restart),
    .row_valid        (tx_row_valid),
    .row_ready        (tx_row_ready),
    .row_data         (tx_row_data),
    .row_ctrl         (tx_row_ctrl),
    .row_fill         (tx_row_fill)
  );

  // TRANSMIT LANES
  logic [3:0]       tx_fifo_write;
  logic [3:0][35:0] tx_fifo_word;
  logic [3:0]       tx_fifo_full;
  logic [3:0]       tx_lane_valid;
  logic [3:0][35:0] tx_lane_word;
  logic             tx_lane_pop;

  llb_tx_gearbox u_tx_gearbox (
    .clk        (core_clk),
    .reset      (core_lane_reset),
    .row_valid  (tx_row_valid),
    .row_ready  (tx_row_ready),
    .row_data   (tx_row_data),
    .row_ctrl   (tx_row_ctrl),
    .row_fill   (tx_row_fill),
    .lane_write (tx_fifo_write),
    .lane_word  (tx_fifo_word),
    .lane_full  (tx_fifo_full)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_lane
    llb_tx_lane_fifo u_tx_lane_fifo (
      .wr_clk    (core_clk),
      .wr_reset  (core_lane_reset),
      .wr_en     (tx_fifo_write[lane]),
      .wr_word   (tx_fifo_word[lane]),
      .wr_full   (tx_fifo_full[lane]),
      .rd_clk    (phy_clk),
      .rd_reset  (phy_lane_reset),
      .rd_en     (tx_lane_pop),
      .rd_valid  (tx_lane_valid[lane]),
      .rd_word   (tx_lane_word[lane]),
      .scan_en   (scan_en)
    );
  end

  llb_tx_lane_out u_tx_lane_out (
    .clk        (phy_clk),
    .reset      (phy_lane_reset),
    .lane_valid (tx_lane_valid),
    .lane_word  (tx_lane_word),
    .lane_pop   (tx_lane_pop),
    .tx_data    (phy_tx_data),
    .tx_ctrl    (phy_tx_ctrl),
    .tx_valid   (phy_tx_valid)
  );

  // CONFIGURATION AND STATUS
  llb_regs u_regs (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_ring_reset    (core_ring_reset),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_core_reset    (ring_core_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_replay_timeout (cfg_replay_timeout),
    .link_state         (link_state),
    .rx_locked          (rx_locked),
    .stat_crc_error     (stat_crc_error),
    .stat_nak_sent      (stat_nak_sent),
    .stat_replay        (stat_replay),
    .stat_restart       (stat_restart),
    .stat_lock_lost     (rx_lock_lost),
    .stat_dropped       (stat_dropped)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs are driven low.
  assign scan_out = '0;

endmodule
