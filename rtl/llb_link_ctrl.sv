// Link control: link state, INIT handshake, control words and transmit credits.
module llb_link_ctrl (
  input  logic             clk,
  input  logic             reset,
  input  logic             cfg_link_enable,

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

  // link state
  output logic [1:0]       link_state,
  output logic             link_up,
  output logic             partner_restart,

  // replay buffers
  output logic [1:0]       ack_valid,
  output logic [1:0][4:0]  ack_seq,
  output logic [1:0]       rewind,
  output logic [1:0]       nak,
  input  logic [1:0]       commit,
  input  logic [1:0][6:0]  new_cost,

  // row scheduler
  input  logic [1:0]       new_start,
  input  logic [5:0]       start_length,
  output logic [1:0]       credit_ok,
  output logic             ctl_pending,
  output logic [63:0]      ctl_tx_word,
  input  logic             ctl_taken,
  input  logic             row_load,

  // status events
  output logic             stat_nak_sent,
  output logic             stat_restart
);

  localparam logic [1:0] StateDown  = 2'd0;
  localparam logic [1:0] StateTrain = 2'd1;
  localparam logic [1:0] StateInit  = 2'd2;
  localparam logic [1:0] StateUp    = 2'd3;

  localparam logic [7:0] SymbolControl = 8'h5C;
  localparam logic [7:0] SymbolInit    = 8'h7C;

  localparam int QuietRows     = 2304;
  localparam int ControlSpace  = 32;     // rows from one control word to the next, at least
  localparam int KeepaliveRows = 992;    // leaves room for a marker and a longest frame under 1,024
  localparam int InitSpace     = 4;      // rows from one INIT word to the next, at most

  logic [1:0] state;
  logic [1:0] state_next;

  // RECEIVED WORD
  logic       init_word;
  logic       control_word;
  logic       word_partner_seen;
  logic       word_restart;
  logic       word_restart_seen;
  logic       in_init;
  logic       in_up;

  assign in_init = state == StateInit;
  assign in_up   = state == StateUp;

  assign init_word         = ctl_valid & ctl_is_init;
  assign control_word      = ctl_valid & ~ctl_is_init & in_up;
  assign word_restart      = ctl_word[42];
  assign word_partner_seen = ctl_word[43];
  assign word_restart_seen = ctl_word[44];

  // Symbol and CRC are checked on the receive side and not needed here.
  logic unused_word_bits;

  assign unused_word_bits = ^{ctl_word[63:45], ctl_word[7:0]};

  // INIT FLAGS
  // restart is ours, from a core reset until the partner shows that it has
  // applied it. partner_seen and restart_seen belong to the current visit
  // to INIT.
  logic restart;
  logic partner_seen;
  logic restart_seen;
  logic up_entry;                  // INIT word that takes us from INIT to UP
  logic up_exit;                   // INIT word that takes us from UP back to INIT
  logic up_answer;                 // INIT word in UP that wants an answer
  logic visit_word;                // INIT word counted in the current visit
  logic apply_restart;

  assign up_entry      = in_init & init_word & word_partner_seen & ~word_restart & ~restart;
  assign up_exit       = in_up & init_word & ~word_partner_seen;
  assign up_answer     = in_up & init_word & word_partner_seen;
  assign visit_word    = (in_init & init_word) | up_exit;
  assign apply_restart = visit_word & word_restart & ~(in_init & restart_seen);

  // QUIET PERIOD
  // After a core reset no marker goes out for 2,304 rows, so the partner
  // loses lock and opens a new INIT visit before we listen again.
  logic [11:0] quiet_count;
  logic        quiet_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
      quiet_done  <= 1'b0;
    end
    else if (~quiet_done & row_load) begin
      quiet_count <= quiet_count + 12'd1;
      quiet_done  <= quiet_count == 12'(QuietRows - 1);
    end
  end

  // LINK STATE
  always_comb begin
    state_next = state;
    case (state)
      StateDown: begin
        if (quiet_done) begin
          state_next = StateTrain;
        end
      end
      StateTrain: begin
        if (rx_locked) begin
          state_next = StateInit;
        end
      end
      StateInit: begin
        if (up_entry) begin
          state_next = StateUp;
        end
      end
      default: begin
        if (up_exit) begin
          state_next = StateInit;
        end
      end
    endcase
    if (~cfg_link_enable | rx_lock_lost | (~rx_locked & (state != StateDown) & (state != StateTrain))) begin
      state_next = StateDown;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= StateDown;
      restart         <= 1'b1;
      partner_seen    <= 1'b0;
      restart_seen    <= 1'b0;
      partner_restart <= 1'b0;
    end
    else begin
      state           <= state_next;
      partner_restart <= apply_restart & (state_next != StateDown);
      if ((in_init | in_up) & init_word & word_restart_seen) begin
        restart <= 1'b0;
      end
      if (state_next != StateInit) begin
        partner_seen <= 1'b0;
        restart_seen <= 1'b0;
      end
      else if (state != StateInit) begin
        partner_seen <= up_exit;
        restart_seen <= up_exit & word_restart;
      end
      else if (init_word) begin
        partner_seen <= 1'b1;
        restart_seen <= restart_seen | word_restart;
      end
    end
  end

  assign link_state   = state;
  assign link_up      = in_up;
  assign stat_restart = partner_restart;

  // ACKNOWLEDGEMENTS TO THE REPLAY BUFFERS
  // Straight from the registered control word, so the compare against the
  // window happens in the cycle after the word was found.
  for (genvar c = 0; c < 2; c++) begin : g_ack
    assign ack_valid[c] = control_word | up_entry;
    assign ack_seq[c]   = ctl_word[17*c+8 +: 5];
    assign nak[c]       = control_word & ctl_word[17*c+13];
    assign rewind[c]    = up_entry;
  end

  // TRANSMIT CREDITS
  // credit_ok is a register, and it is held low for two cycles after any
  // change of the count or of the frame it covers, until new_cost and the
  // compare have caught up. A difference above 512 is a deficit and no
  // credit.
  logic [1:0][10:0] limit;
  logic [1:0][10:0] sent;
  logic [1:0]       change_before;

  for (genvar c = 0; c < 2; c++) begin : g_credit
    logic [10:0] available;
    logic        covered;
    logic        change_now;

    assign available  = limit[c] - sent[c];
    assign covered    = (available >= {4'd0, new_cost[c]}) & (available <= 11'd512);
    assign change_now = new_start[c] | commit[c] | partner_restart;

    always_ff @(posedge clk) begin
      if (reset) begin
        limit[c]         <= '0;
        sent[c]          <= '0;
        change_before[c] <= 1'b0;
        credit_ok[c]     <= 1'b0;
      end
      else begin
        if (control_word | up_entry) begin
          limit[c] <= ctl_word[17*c+14 +: 11];
        end
        if (partner_restart) begin
          sent[c] <= '0;
        end
        else if (new_start[c]) begin
          sent[c] <= sent[c] + {5'd0, start_length} + 11'd1;
        end
        change_before[c] <= change_now;
        credit_ok[c]     <= covered & in_up & ~change_now & ~change_before[c];
      end
    end
  end

  // CONTROL WORD DEMANDS
  // NAK requests wait until they are sent, or are withdrawn when the
  // expected frame is stored. The sent word clears only the demands that
  // it carried.
  logic [1:0]       nak_due;
  logic             duplicate_due;
  logic             refresh_due;        // first control word after reaching UP
  logic             answer_due;
  logic [1:0][4:0]  expected_before;
  logic [1:0][4:0]  sent_expected;
  logic [1:0][10:0] sent_limit;
  logic [9:0]       control_gap;        // rows since the last control word
  logic [2:0]       init_gap;           // rows since the last control or INIT word
  logic [10:0]      answer_gap;         // rows since the last INIT answer in UP, to 1,024
  logic             word_is_init;
  logic             taken_control;
  logic             taken_init;
  logic [1:0]       withdraw;

  assign taken_control = ctl_taken & ~word_is_init;
  assign taken_init    = ctl_taken & word_is_init;

  for (genvar c = 0; c < 2; c++) begin : g_withdraw
    assign withdraw[c] = rx_expected_seq[c] != expected_before[c];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nak_due         <= '0;
      duplicate_due   <= 1'b0;
      refresh_due     <= 1'b0;
      answer_due      <= 1'b0;
      expected_before <= '0;
      sent_expected   <= '0;
      sent_limit      <= '0;
      control_gap     <= '1;
      init_gap        <= '1;
      answer_gap      <= 11'd1024;
      stat_nak_sent   <= 1'b0;
    end
    else begin
      expected_before <= rx_expected_seq;
      stat_nak_sent   <= taken_control & (ctl_tx_word[13] | ctl_tx_word[30]);

      if (~in_up) begin
        nak_due       <= '0;
        duplicate_due <= 1'b0;
        answer_due    <= 1'b0;
        refresh_due   <= 1'b1;
      end
      else begin
        nak_due       <= (nak_due & ~withdraw & ~({2{taken_control}} & {ctl_tx_word[30], ctl_tx_word[13]}))
                       | rx_nak_request;
        duplicate_due <= (duplicate_due & ~taken_control) | (rx_duplicate != 2'b00);
        refresh_due   <= refresh_due & ~taken_control;
        answer_due    <= (answer_due & ~taken_init) | (up_answer & answer_gap[10]);
      end

      if (taken_control) begin
        sent_expected[0] <= ctl_tx_word[12:8];
        sent_expected[1] <= ctl_tx_word[29:25];
        sent_limit[0]    <= ctl_tx_word[24:14];
        sent_limit[1]    <= ctl_tx_word[41:31];
      end

      // Answers in UP go at most once in 1,024 rows, so two ends that are
      // both UP never keep answering each other's answers.
      if (taken_init & in_up) begin
        answer_gap <= '0;
      end
      else if (row_load & ~answer_gap[10]) begin
        answer_gap <= answer_gap + 11'd1;
      end

      if (taken_control) begin
        control_gap <= '0;
      end
      else if (row_load & (control_gap != '1)) begin
        control_gap <= control_gap + 10'd1;
      end

      if (ctl_taken) begin
        init_gap <= '0;
      end
      else if (row_load & (init_gap != '1)) begin
        init_gap <= init_gap + 3'd1;
      end
    end
  end

  // CONTROL WORD SCHEDULE
  // The word and its pending flag are registered together from the same
  // state, so the word taken always matches the demand that raised it.
  logic        changed;
  logic        spaced;
  logic        control_due;
  logic        init_due;
  logic        send_init;
  logic        due;
  logic [63:0] word_fields;
  logic [15:0] word_crc;

  assign changed = (rx_expected_seq != sent_expected) | (rx_credit_limit != sent_limit);
  assign spaced  = control_gap >= 10'(ControlSpace - 1);

  assign control_due = (nak_due != 2'b00)
                     | (spaced & (changed | duplicate_due | refresh_due))
                     | (control_gap >= 10'(KeepaliveRows));
  assign init_due    = init_gap >= 3'(InitSpace - 1);
  assign send_init   = in_init | answer_due;
  assign due         = in_init ? init_due : in_up & (answer_due | control_due);

  always_comb begin
    word_fields        = '0;
    word_fields[7:0]   = send_init ? SymbolInit : SymbolControl;
    word_fields[12:8]  = rx_expected_seq[0];
    word_fields[13]    = ~send_init & nak_due[0];
    word_fields[24:14] = rx_credit_limit[0];
    word_fields[29:25] = rx_expected_seq[1];
    word_fields[30]    = ~send_init & nak_due[1];
    word_fields[41:31] = rx_credit_limit[1];
    word_fields[42]    = in_init & restart;
    word_fields[43]    = send_init & (in_up | partner_seen);
    word_fields[44]    = in_init & restart_seen;
  end

  llb_crc16_64 u_word_crc (
    .crc_in  (16'hFFFF),
    .data    (word_fields >> 8),
    .count   (4'd5),
    .crc_out (word_crc)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_pending  <= 1'b0;
      ctl_tx_word  <= '0;
      word_is_init <= 1'b0;
    end
    else begin
      ctl_pending  <= due & ~ctl_taken & (state_next == state);
      ctl_tx_word  <= {word_crc, word_fields[47:0]};
      word_is_init <= send_init;
    end
  end

endmodule
