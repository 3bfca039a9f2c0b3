// Writes to class 1 bank 3 between the two reads of a row that starts there, with link control and camera words free.
module replay_slot_hold (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  input  logic [7:0]       in_keep,
  input  logic             in_last,
  input  logic             in_tc,
  input  logic             link_up,
  input  logic [1:0]       link_state,
  input  logic             partner_restart,
  input  logic [1:0]       ack_valid,
  input  logic [1:0][4:0]  ack_seq,
  input  logic [1:0]       rewind,
  input  logic [1:0]       nak,
  input  logic [15:0]      cfg_replay_timeout,
  input  logic [1:0]       credit_ok,
  input  logic             ctl_pending,
  input  logic [63:0]      ctl_word,
  input  logic             row_ready
);

  // FRAMING
  logic             in_pop;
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
    .in_valid        (in_valid),
    .in_pop          (in_pop),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_tc           (in_tc),
    .slot_free       (slot_free),
    .write_seq       (write_seq),
    .partner_restart (partner_restart),
    .wr_en           (write_enable),
    .wr_addr         (write_address),
    .wr_data         (write_data),
    .commit          (commit),
    .commit_length   (commit_length)
  );

  // REPLAY BUFFERS
  logic [1:0]            stat_replay;
  logic [1:0]            has_replay;
  logic [1:0]            has_new;
  logic [1:0][3:0]       send_slot;
  logic [1:0][5:0]       send_length;
  logic [1:0][6:0]       new_cost;
  logic [1:0]            frame_start;
  logic [1:0]            issuing;
  logic [3:0]            issue_slot;
  logic                  read_valid;
  logic                  read_class;
  logic [2:0]            read_bank;
  logic [6:0]            read_row;
  logic [1:0][4:0][63:0] read_data;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_replay
    llb_replay u_replay (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (1'b0),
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
  logic         ctl_taken;
  logic         row_load;
  logic [1:0]   new_start;
  logic [5:0]   start_length;
  logic         row_valid;
  logic [127:0] row_data;
  logic [15:0]  row_ctrl;
  logic [1:0]   row_fill;

  llb_tx_mux u_tx_mux (
    .clk          (clk),
    .reset        (reset),
    .link_state   (link_state),
    .ctl_pending  (ctl_pending),
    .ctl_word     (ctl_word),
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

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (~started) begin
      assume (reset);
    end
  end

  // WRITES SINCE THE LAST CLASS 1 READ
  // A read in the read address register reaches the macro at the end of the
  // next cycle, and so does a write in the write register. The window runs
  // from the macro read of the last class 1 row to that of the current one,
  // both ends included, since a write in the cycle of a read spoils it.
  logic       class_read;
  logic       watch_valid;
  logic [6:0] watch_row;
  logic       written;
  logic       write_hit;
  logic       check;
  logic       check_written;
  logic [6:0] check_row;

  assign class_read = read_valid & read_class;
  assign write_hit  = write_enable[1][3] & (write_address == watch_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_valid   <= 1'b0;
      watch_row     <= '0;
      written       <= 1'b0;
      check         <= 1'b0;
      check_written <= 1'b0;
      check_row     <= '0;
    end
    else begin
      check         <= class_read & (read_bank == 3'd3);
      check_written <= written | write_hit;
      check_row     <= watch_row;
      if (class_read) begin
        watch_valid <= 1'b1;
        watch_row   <= read_row;
        written     <= 1'b0;
      end
      else if (watch_valid & write_hit) begin
        written <= 1'b1;
      end
    end
  end

  always_comb begin
    if (started & check) begin
      assert (~check_written & ~(write_enable[1][3] & (write_address == check_row)));
    end
  end

  always_comb begin
    if (started) begin
      cover (check & watch_valid);
    end
  end

endmodule
