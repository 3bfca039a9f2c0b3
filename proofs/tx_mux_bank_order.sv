// Order of class 1 reads issued by the row scheduler, with every input free.
module tx_mux_bank_order #(
  parameter int EXPECTED_BANK = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            link_state,
  input  logic                  ctl_pending,
  input  logic [63:0]           ctl_word,
  input  logic [1:0]            credit_ok,
  input  logic [1:0]            has_replay,
  input  logic [1:0]            has_new,
  input  logic [1:0][3:0]       send_slot,
  input  logic [1:0][5:0]       send_length,
  input  logic [1:0][4:0][63:0] read_data,
  input  logic                  row_ready
);

  logic         ctl_taken;
  logic         row_load;
  logic [1:0]   new_start;
  logic [5:0]   start_length;
  logic [1:0]   frame_start;
  logic [1:0]   issuing;
  logic [3:0]   issue_slot;
  logic         read_valid;
  logic         read_class;
  logic [2:0]   read_bank;
  logic [6:0]   read_row;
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

  // LAST CLASS 1 READ
  logic       class_read;
  logic       previous_valid;
  logic [2:0] previous_bank;
  logic [6:0] previous_row;

  assign class_read = read_valid & read_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      previous_bank  <= '0;
      previous_row   <= '0;
    end
    else if (class_read) begin
      previous_valid <= 1'b1;
      previous_bank  <= read_bank;
      previous_row   <= read_row;
    end
  end

  always_comb begin
    if (started & class_read & (read_bank == 3'd3)) begin
      assert (previous_valid & (previous_bank == 3'(EXPECTED_BANK)) & (previous_row == read_row));
    end
  end

  always_comb begin
    if (started) begin
      cover (class_read & (read_bank == 3'd3) & previous_valid);
    end
  end

endmodule
