// Receive path: gearbox, framing, the two class buffers and the ISP port.
module llb_rx_path (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // aligned rows from the deskew
  input  logic             row_valid,
  input  logic [127:0]     row_data,
  input  logic [15:0]      row_ctrl,

  // link control
  input  logic             link_up,
  input  logic             partner_restart,
  output logic             ctl_valid,
  output logic             ctl_is_init,
  output logic [63:0]      ctl_word,
  output logic [1:0][4:0]  expected_seq,
  output logic [1:0]       nak_request,
  output logic [1:0]       duplicate,
  output logic [1:0][10:0] credit_limit,

  // status events
  output logic [1:0]       stat_crc_error,
  output logic [1:0]       stat_dropped,

  // ISP port
  output logic             isp_valid,
  input  logic             isp_ready,
  output logic [63:0]      isp_data,
  output logic [7:0]       isp_keep,
  output logic             isp_last,
  output logic             isp_tc,
  output logic             isp_error
);

  // GEARBOX
  logic        ctl_error;
  logic        word_valid;
  logic [1:0]  word_kind;
  logic        word_lost;
  logic [63:0] word_data;

  llb_rx_gearbox u_gearbox (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_ctrl    (row_ctrl),
    .ctl_valid   (ctl_valid),
    .ctl_is_init (ctl_is_init),
    .ctl_word    (ctl_word),
    .ctl_error   (ctl_error),
    .word_valid  (word_valid),
    .word_kind   (word_kind),
    .word_lost   (word_lost),
    .word_data   (word_data)
  );

  // FRAMING
  logic [1:0]       wr_en;
  logic [8:0]       wr_addr;
  logic [63:0]      wr_data;
  logic [1:0]       commit;
  logic [10:0]      commit_pointer;
  logic             rebase;
  logic [1:0][10:0] rebase_pointer;
  logic [1:0][10:0] read_pointer;
  logic             frame_crc_error;

  llb_rx_frame u_frame (
    .clk             (clk),
    .reset           (reset),
    .link_up         (link_up),
    .partner_restart (partner_restart),
    .word_valid      (word_valid),
    .word_kind       (word_kind),
    .word_lost       (word_lost),
    .word_data       (word_data),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .commit          (commit),
    .commit_pointer  (commit_pointer),
    .rebase          (rebase),
    .rebase_pointer  (rebase_pointer),
    .read_pointer    (read_pointer),
    .expected_seq    (expected_seq),
    .nak_request     (nak_request),
    .duplicate       (duplicate),
    .stat_crc_error  (frame_crc_error),
    .stat_dropped    (stat_dropped)
  );

  assign stat_crc_error = {ctl_error, frame_crc_error};

  // CLASS BUFFERS
  logic [1:0]       avail;
  logic [1:0]       rd_req;
  logic [1:0][63:0] rd_data;

  for (genvar c = 0; c < 2; c++) begin : g_buffer
    llb_rx_buffer u_buffer (
      .clk            (clk),
      .reset          (reset),
      .wr_en          (wr_en[c]),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .commit         (commit[c]),
      .commit_pointer (commit_pointer),
      .rebase         (rebase),
      .rebase_pointer (rebase_pointer[c]),
      .read_pointer   (read_pointer[c]),
      .avail          (avail[c]),
      .rd_req         (rd_req[c]),
      .rd_data        (rd_data[c]),
      .credit_limit   (credit_limit[c])
    );
  end

  // ISP PORT
  llb_isp_out u_isp_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .avail     (avail),
    .rd_req    (rd_req),
    .rd_data   (rd_data),
    .isp_valid (isp_valid),
    .isp_ready (isp_ready),
    .isp_data  (isp_data),
    .isp_keep  (isp_keep),
    .isp_last  (isp_last),
    .isp_tc    (isp_tc),
    .isp_error (isp_error)
  );

endmodule
