// Transmit path: camera input, framing, replay buffers, link control and row scheduling.
module llb_tx_path (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // camera-control fabric
  input  logic             cam_valid,
  output logic             cam_ready,
  input  logic [63:0]      cam_data,
  input  logic [7:0]       cam_keep,
  input  logic             cam_last,
  input  logic             cam_tc,

  // receive side
  input  logic             rx_locked,
  input  logic             rx_lock_lost,
  input  logic             ctl_valid,
  input  logic             ctl_is_init,
  input  logic [63:0]      ctl_word,
  input  logic [1:0][4:0]  rx_expected_seq,
  input  logic [1:0]       rx_nak_request,
  input  logic [1:0]       rx_duplicate,
  input  logic [1:0][10:0] rx_credit_limit,

  // configuration and status
  input  logic             cfg_link_enable,
  input  logic [15:0]      cfg_replay_timeout,
  output logic [1:0]       link_state,
  output logic             link_up,
  output logic             partner_restart,
  output logic             stat_nak_sent,
  output logic [1:0]       stat_replay,
  output logic             stat_restart,

  // rows to the lane gearbox
  output logic             row_valid,
  input  logic             row_ready,
  output logic [127:0]     row_data,
  output logic [15:0]      row_ctrl,
  output logic [1:0]       row_fill
);

  // CAMERA INPUT
  logic        word_valid;
  logic        word_pop;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic        word_tc;

  llb_cam_in u_cam_in (
    .clk       (clk),
    .reset     (reset),
    .cam_valid (cam_valid),
    .cam_ready (cam_ready),
    .cam_data  (cam_data),
    .cam_keep  (cam_keep),
    .cam_last  (cam_last),
    .cam_tc    (cam_tc),
    .out_valid (word_valid),
    .out_pop   (word_pop),
    .out_data  (word_data),
    .out_keep  (word_keep),
    .out_last  (word_last),
    .out_tc    (word_tc)
  );

  // FRAMING
  logic [1:0]       slot_free;
  logic [1:0][4:0]  write_seq;
  logic [1:0][4:0]  write_enable;
  logic [6:0]       write_address;
  logic [63:0]      write_data;
  logic [1:0]       commit;
  logic [5:0]       commit_length;

  llb_tx_frame u_tx_frame (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (word_valid),
    .in_pop          (word_pop),
    .in_data         (word_data),
    .in_keep         (word_keep),
    .in_last         (word_last),
    .in_tc           (word_tc),
    .slot_free       (slot_free),
    .write_seq       (write_seq),
    .partner_restart (partner_restart),
    .wr_en           (write_enable),
    .wr_addr         (write_address),
    .wr_data         (write_data),
    .commit          (commit),
    .commit_length   (commit_length)
  );

  // LINK CONTROL
  logic [1:0]       ack_valid;
  logic [1:0][4:0]  ack_seq;
  logic [1:0]       rewind;
  logic [1:0]       nak;
  logic [1:0][6:0]  new_cost;
  logic [1:0]       new_start;
  logic [5:0]       start_length;
  logic [1:0]       credit_ok;
  logic             ctl_pending;
  logic [63:0]      ctl_tx_word;
  logic             ctl_taken;
  logic             row_load;

  llb_link_ctrl u_link_ctrl (
    .clk             (clk),
    .reset           (reset),
    .cfg_link_enable (cfg_link_enable),
    .rx_locked       (rx_locked),
    .rx_lock_lost    (rx_lock_lost),
    .ctl_valid       (ctl_valid),
    .ctl_is_init     (ctl_is_init),
    .ctl_word        (ctl_word),
    .rx_expected_seq (rx_expected_seq),
    .rx_nak_request  (rx_nak_request),
    .rx_duplicate    (rx_duplicate),
    .rx_credit_limit (rx_credit_limit),
    .link_state      (link_state),
    .link_up         (link_up),
    .partner_restart (partner_restart),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .rewind          (rewind),
    .nak             (nak),
    .commit          (commit),
    .new_cost        (new_cost),
    .new_start       (new_start),
    .start_length    (start_length),
    .credit_ok       (credit_ok),
    .ctl_pending     (ctl_pending),
    .ctl_tx_word     (ctl_tx_word),
    .ctl_taken       (ctl_taken),
    .row_load        (row_load),
    .stat_nak_sent   (stat_nak_sent),
    .stat_restart    (stat_restart)
  );

  // REPLAY BUFFERS
  logic [1:0]           has_replay;
  logic [1:0]           has_new;
  logic [1:0][3:0]      send_slot;
  logic [1:0][5:0]      send_length;
  logic [1:0]           frame_start;
  logic [1:0]           issuing;
  logic [3:0]           issue_slot;
  logic                 read_valid;
  logic                 read_class;
  logic [2:0]           read_bank;
  logic [6:0]           read_row;
  logic [1:0][4:0][63:0] read_data;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_replay
    llb_replay u_replay (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .link_up            (link_up),
      .partner_restart    (partner_restart),
      .ack_valid          (ack_valid[class_index]),
      .ack_seq            (ack_seq[class_index]),
      .rewind             (rewind[class_index]),
      .nak                (nak[class_index]),
      .cfg_replay_timeout (cfg_replay_timeout),
      .stat_replay        (stat_replay[class_index]),
      .commit             (commit[class_index]),
      .commit_length      (commit_length),
      .slot_free          (slot_free[class_index]),
      .write_seq          (write_seq[class_index]),
      .wr_en              (write_enable[class_index]),
      .wr_addr            (write_address),
      .wr_data            (write_data),
      .has_replay         (has_replay[class_index]),
      .has_new            (has_new[class_index]),
      .send_slot          (send_slot[class_index]),
      .send_length        (send_length[class_index]),
      .new_cost           (new_cost[class_index]),
      .frame_start        (frame_start[class_index]),
      .issuing            (issuing[class_index]),
      .issue_slot         (issue_slot),
      .read_valid         (read_valid & (read_class == 1'(class_index))),
      .read_bank          (read_bank),
      .read_row           (read_row),
      .read_data          (read_data[class_index])
    );
  end

  // ROW SCHEDULING
  llb_tx_mux u_tx_mux (
    .clk          (clk),
    .reset        (reset),
    .link_state   (link_state),
    .ctl_pending  (ctl_pending),
    .ctl_word     (ctl_tx_word),
    .ctl_taken    (ctl_taken),
    .row_load     (row_load),
    .credit_ok    (credit_ok),
    .new_start    (new_start),
    .start_length (start_length),
    .has_replay   (has_replay),
    .has_new      (has_new),
    .send_slot    (send_slot),
    .send_length  (send_length),
    .frame_start  (frame_start),
    .issuing      (issuing),
    .issue_slot   (issue_slot),
    .read_valid   (read_valid),
    .read_class   (read_class),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_data    (read_data),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_data     (row_data),
    .row_ctrl     (row_ctrl),
    .row_fill     (row_fill)
  );

endmodule
