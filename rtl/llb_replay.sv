// Replay buffer of one class: 16 frame slots in five macros, window pointers and replay timer.
module llb_replay (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             link_up,
  input  logic             partner_restart,

  // acknowledgements and replay requests
  input  logic             ack_valid,
  input  logic [4:0]       ack_seq,              // partner's next expected sequence
  input  logic             rewind,               // replay from the oldest, not counted
  input  logic             nak,
  input  logic [15:0]      cfg_replay_timeout,   // units of 16 cycles, 0 disables
  output logic             stat_replay,

  // frame writer
  input  logic             commit,
  input  logic [5:0]       commit_length,
  output logic             slot_free,
  output logic [4:0]       write_seq,
  input  logic [4:0]       wr_en,                // one per bank
  input  logic [6:0]       wr_addr,
  input  logic [63:0]      wr_data,

  // row scheduler
  output logic             has_replay,
  output logic             has_new,
  output logic [3:0]       send_slot,
  output logic [5:0]       send_length,
  output logic [6:0]       new_cost,             // payload words plus one of the next new frame
  input  logic             frame_start,
  input  logic             issuing,
  input  logic [3:0]       issue_slot,
  input  logic             read_valid,
  input  logic [2:0]       read_bank,            // bank of the row's first word
  input  logic [6:0]       read_row,
  output logic [4:0][63:0] read_data
);

  // WINDOW POINTERS
  // Frames oldest .. high-1 have been sent and are not acknowledged, frames
  // high .. next-1 are written and wait to be sent, and send is the next
  // frame to go. During a replay send lies between oldest and high.
  logic [4:0] oldest;
  logic [4:0] high;
  logic [4:0] send;
  logic [4:0] next;
  logic       pending;             // replay request held for the frame being read
  logic       pending_counted;     // a held request came from a NAK or the timer

  // ACKNOWLEDGEMENT
  logic [4:0] ack_offset;
  logic [4:0] sent_span;
  logic       ack_ok;
  logic       ack_progress;
  logic [4:0] oldest_after;

  assign ack_offset   = ack_seq - oldest;
  assign sent_span    = high - oldest;
  assign ack_ok       = ack_valid & (ack_offset <= sent_span);
  assign ack_progress = ack_ok & (ack_offset != 5'd0);
  assign oldest_after = ack_ok ? ack_seq : oldest;

  // SEND POINTER
  // A frame that starts in the cycle of an acknowledgement still goes out
  // whole. The acknowledgement moves send only when it passes the frame
  // after it.
  logic       new_frame_start;
  logic [4:0] send_step;
  logic [4:0] step_offset;
  logic       ack_passes;
  logic [4:0] send_after;
  logic [4:0] high_after;

  assign new_frame_start = frame_start & (send == high);
  assign send_step       = frame_start ? send + 5'd1 : send;
  assign step_offset     = send_step - oldest;
  assign ack_passes      = ack_ok & (ack_offset > step_offset);
  assign send_after      = ack_passes ? ack_seq : send_step;
  assign high_after      = new_frame_start ? high + 5'd1 : high;

  // REPLAY REQUEST
  // A request that meets a frame of this class being addressed waits for
  // its end, and the class offers nothing to the scheduler meanwhile, so
  // that a stream of frames cannot hold the request off.
  logic timeout;
  logic counted_request;
  logic request;
  logic busy;
  logic replay_go;

  assign counted_request = nak | timeout;
  assign request         = counted_request | rewind | pending;
  assign busy            = frame_start | issuing;
  assign replay_go       = request & ~busy & (oldest_after != high_after);

  always_ff @(posedge clk) begin
    if (reset | partner_restart) begin
      oldest          <= '0;
      high            <= '0;
      send            <= '0;
      next            <= '0;
      pending         <= 1'b0;
      pending_counted <= 1'b0;
      stat_replay     <= 1'b0;
    end
    else begin
      oldest          <= oldest_after;
      high            <= high_after;
      send            <= replay_go ? oldest_after : send_after;
      next            <= commit ? next + 5'd1 : next;
      pending         <= request & busy;
      pending_counted <= busy & (pending_counted | counted_request);
      stat_replay     <= replay_go & (pending_counted | counted_request);
    end
  end

  // REPLAY TIMER
  // The count is loaded whenever it must restart and steps once every 16
  // cycles, so a timeout comes exactly 16 x cfg_replay_timeout cycles after
  // the last restart of the timer.
  // A timeout in the cycle of an acknowledgement still counts, and the
  // replay then starts from the oldest frame after the acknowledgement.
  logic        timer_idle;
  logic        timer_clear;
  logic [3:0]  prescale;
  logic [15:0] timer_count;
  logic        tick;

  assign tick        = prescale == 4'd15;
  assign timer_idle  = ~link_up | (oldest == high) | (cfg_replay_timeout == 16'd0);
  assign timer_clear = timer_idle | ack_progress | replay_go;
  assign timeout     = ~timer_idle & tick & (timer_count == 16'd1);

  always_ff @(posedge clk) begin
    if (reset | partner_restart | timer_clear) begin
      prescale    <= '0;
      timer_count <= cfg_replay_timeout;
    end
    else begin
      prescale <= prescale + 4'd1;
      if (tick) begin
        timer_count <= timer_count - 16'd1;
      end
    end
  end

  // SLOT TABLE
  // Payload length of each slot, written at the frame's commit.
  logic            table_clk;
  logic [15:0][5:0] slot_length;

  llb_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (commit | reset),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (reset) begin
      slot_length <= '0;
    end
    else if (commit) begin
      slot_length[next[3:0]] <= commit_length;
    end
  end

  // SCHEDULER VIEW
  always_ff @(posedge clk) begin
    if (reset) begin
      new_cost <= '0;
    end
    else begin
      new_cost <= {1'b0, slot_length[high[3:0]]} + 7'd1;
    end
  end

  assign has_replay  = (send != high) & ~pending;
  assign has_new     = (send == high) & (high != next) & ~pending;
  assign send_slot   = send[3:0];
  assign send_length = slot_length[send[3:0]];

  // SLOT HELD WHILE READ
  // The writer may reuse a freed slot only after the rows of the frame in
  // it have been read. The slot addressed now and the one addressed a cycle
  // ago are held, and slot_free is a register, so a write lands at least
  // two cycles after the last macro read of the frame.
  logic       read_now;
  logic [3:0] read_now_slot;
  logic       read_before;
  logic [3:0] read_before_slot;
  logic       slot_held;
  logic [4:0] window_used;         // slots written and not acknowledged, 0 to 16

  assign read_now      = frame_start | issuing;
  assign read_now_slot = frame_start ? send[3:0] : issue_slot;
  assign slot_held     = (read_now & (read_now_slot == next[3:0]))
                       | (read_before & (read_before_slot == next[3:0]));
  assign window_used   = next - oldest;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_before      <= 1'b0;
      read_before_slot <= '0;
      slot_free        <= 1'b0;
    end
    else begin
      read_before      <= read_now;
      read_before_slot <= read_now_slot;
      slot_free        <= (window_used < 5'd16) & ~slot_held & ~partner_restart;
    end
  end

  assign write_seq = next;

  // READ ADDRESS RELAY
  // A row is words 2k and 2k+1 in two neighbouring banks. When the first is
  // in bank 4 the second is in bank 0 of the next row of the slot.
  logic [4:0]      relay_en;
  logic [4:0][6:0] relay_addr;
  logic [2:0]      second_bank;

  assign second_bank = (read_bank == 3'd4) ? 3'd0 : read_bank + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      relay_en   <= '0;
      relay_addr <= '0;
    end
    else begin
      for (int bank = 0; bank < 5; bank++) begin
        relay_en[bank]   <= read_valid & ((read_bank == 3'(bank)) | (second_bank == 3'(bank)));
        relay_addr[bank] <= ((bank == 0) & (read_bank == 3'd4)) ? read_row + 7'd1 : read_row;
      end
    end
  end

  // MACROS
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    llb_sram_128x64 u_sram (
      .clk     (clk),
      .wr_en   (wr_en[bank]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (relay_en[bank]),
      .rd_addr (relay_addr[bank]),
      .rd_data (read_data[bank])
    );
  end

endmodule
