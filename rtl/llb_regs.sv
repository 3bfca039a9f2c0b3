// Configuration and status registers on the register ring.
module llb_regs (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_ring_reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_core_reset,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // configuration, core domain
  output logic        cfg_link_enable,
  output logic [15:0] cfg_replay_timeout,

  // status and events, core domain
  input  logic [1:0]  link_state,
  input  logic        rx_locked,
  input  logic [1:0]  stat_crc_error,
  input  logic        stat_nak_sent,
  input  logic [1:0]  stat_replay,
  input  logic        stat_restart,
  input  logic        stat_lock_lost,
  input  logic [1:0]  stat_dropped
);

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_LINK_STATUS    = 8'h03;
  localparam logic [7:0] REG_CRC_ERRORS     = 8'h04;
  localparam logic [7:0] REG_NAKS_SENT      = 8'h05;
  localparam logic [7:0] REG_REPLAYS        = 8'h06;
  localparam logic [7:0] REG_RESTARTS       = 8'h07;
  localparam logic [7:0] REG_LOCK_LOSSES    = 8'h08;
  localparam logic [7:0] REG_DROPPED        = 8'h09;

  localparam logic [15:0] ID_VALUE             = 16'h4C42;
  localparam logic        LINK_ENABLE_RESET    = 1'b1;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'h0100;

  // CROSSING RESETS
  // Both sides of each handshake stay idle while either domain is in reset.
  logic core_crossing_reset;
  logic ring_crossing_reset;

  assign core_crossing_reset = core_reset | core_ring_reset;
  assign ring_crossing_reset = ring_reset | ring_core_reset;

  // RING NODE
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  llb_ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // RING COPY OF THE CONFIGURATION
  // After a ring reset each field takes the core's value from the next status
  // copy, unless a ring write to it comes first.
  logic         control_write;
  logic         timeout_write;
  logic         ring_link_enable;
  logic [15:0]  ring_replay_timeout;
  logic         enable_reload;          // waits for the core's value
  logic         timeout_reload;         // waits for the core's value
  logic         status_load;
  logic [115:0] status_word;

  assign control_write = reg_write & (reg_address == REG_CONTROL);
  assign timeout_write = reg_write & (reg_address == REG_REPLAY_TIMEOUT);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_link_enable    <= LINK_ENABLE_RESET;
      ring_replay_timeout <= REPLAY_TIMEOUT_RESET;
      enable_reload       <= 1'b1;
      timeout_reload      <= 1'b1;
    end
    else begin
      if (control_write) begin
        ring_link_enable <= reg_write_data[0];
        enable_reload    <= 1'b0;
      end
      else if (enable_reload & status_load) begin
        ring_link_enable <= status_word[115];
        enable_reload    <= 1'b0;
      end
      if (timeout_write) begin
        ring_replay_timeout <= reg_write_data;
        timeout_reload      <= 1'b0;
      end
      else if (timeout_reload & status_load) begin
        ring_replay_timeout <= status_word[114:99];
        timeout_reload      <= 1'b0;
      end
    end
  end

  // CONFIGURATION TO THE CORE
  // A core reset leaves the pending flag set, so the ring copy goes to the
  // core again once both domains are out of reset. A ring reset alone clears
  // the flag, and a send waits until both fields are reloaded, because a field
  // still at its ring reset value would overwrite the core's. A write that
  // meets a transfer in flight is carried by the next one.
  logic        config_pending;
  logic        config_ready;
  logic        config_send;
  logic        config_load;
  logic [16:0] config_word;

  assign config_send = config_pending & config_ready & ~enable_reload & ~timeout_reload;

  always_ff @(posedge ring_clk) begin
    if (ring_core_reset) begin
      config_pending <= 1'b1;
    end
    else if (ring_reset) begin
      config_pending <= 1'b0;
    end
    else begin
      config_pending <= control_write | timeout_write | (config_pending & ~config_send);
    end
  end

  llb_toggle_crossing #(.WIDTH(17)) u_config_crossing (
    .src_clk   (ring_clk),
    .src_reset (ring_crossing_reset),
    .src_send  (config_send),
    .src_data  ({ring_link_enable, ring_replay_timeout}),
    .src_ready (config_ready),
    .dst_clk   (core_clk),
    .dst_reset (core_crossing_reset),
    .dst_load  (config_load),
    .dst_data  (config_word)
  );

  // CORE CONFIGURATION
  // A ring reset alone leaves these registers as they are. The crossing stays
  // idle until both domains are out of reset, and the ring then sends only
  // after a write or a core reset.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_link_enable    <= LINK_ENABLE_RESET;
      cfg_replay_timeout <= REPLAY_TIMEOUT_RESET;
    end
    else if (config_load) begin
      cfg_link_enable    <= config_word[16];
      cfg_replay_timeout <= config_word[15:0];
    end
  end

  // CORE COUNTERS
  logic [15:0] crc_errors;
  logic [15:0] naks_sent;
  logic [15:0] replays;
  logic [15:0] restarts;
  logic [15:0] lock_losses;
  logic [15:0] dropped;

  llb_stat_counter #(.EVENTS(2)) u_crc_errors (
    .clk    (core_clk),
    .reset  (core_reset),
    .events (stat_crc_error),
    .count  (crc_errors)
  );

  llb_stat_counter #(.EVENTS(1)) u_naks_sent (
    .clk    (core_clk),
    .reset  (core_reset),
    .events (stat_nak_sent),
    .count  (naks_sent)
  );

  llb_stat_counter #(.EVENTS(2)) u_replays (
    .clk    (core_clk),
    .reset  (core_reset),
    .events (stat_replay),
    .count  (replays)
  );

  llb_stat_counter #(.EVENTS(1)) u_restarts (
    .clk    (core_clk),
    .reset  (core_reset),
    .events (stat_restart),
    .count  (restarts)
  );

  llb_stat_counter #(.EVENTS(1)) u_lock_losses (
    .clk    (core_clk),
    .reset  (core_reset),
    .events (stat_lock_lost),
    .count  (lock_losses)
  );

  llb_stat_counter #(.EVENTS(2)) u_dropped (
    .clk    (core_clk),
    .reset  (core_reset),
    .events (stat_dropped),
    .count  (dropped)
  );

  // CORE LINK STATUS
  logic [2:0] link_status;              // locked, link state

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_status <= 3'd0;
    end
    else begin
      link_status <= {rx_locked, link_state};
    end
  end

  // STATUS TO THE RING
  // The core sends a new snapshot as soon as the last one is acknowledged,
  // which refreshes the ring copy every few ring cycles. The snapshot also
  // carries the core configuration, for the ring copy after a ring reset.
  logic status_ready;

  llb_toggle_crossing #(.WIDTH(116)) u_status_crossing (
    .src_clk   (core_clk),
    .src_reset (core_crossing_reset),
    .src_send  (status_ready),
    .src_data  ({cfg_link_enable, cfg_replay_timeout, link_status, crc_errors, naks_sent, replays, restarts,
                 lock_losses, dropped}),
    .src_ready (status_ready),
    .dst_clk   (ring_clk),
    .dst_reset (ring_crossing_reset),
    .dst_load  (status_load),
    .dst_data  (status_word)
  );

  // RING COPY OF THE STATUS
  logic [2:0]  ring_link_status;
  logic [15:0] ring_crc_errors;
  logic [15:0] ring_naks_sent;
  logic [15:0] ring_replays;
  logic [15:0] ring_restarts;
  logic [15:0] ring_lock_losses;
  logic [15:0] ring_dropped;

  always_ff @(posedge ring_clk) begin
    if (ring_crossing_reset) begin
      ring_link_status <= 3'd0;
      ring_crc_errors  <= 16'd0;
      ring_naks_sent   <= 16'd0;
      ring_replays     <= 16'd0;
      ring_restarts    <= 16'd0;
      ring_lock_losses <= 16'd0;
      ring_dropped     <= 16'd0;
    end
    else if (status_load) begin
      ring_link_status <= status_word[98:96];
      ring_crc_errors  <= status_word[95:80];
      ring_naks_sent   <= status_word[79:64];
      ring_replays     <= status_word[63:48];
      ring_restarts    <= status_word[47:32];
      ring_lock_losses <= status_word[31:16];
      ring_dropped     <= status_word[15:0];
    end
  end

  // REGISTER READ
  always_comb begin
    case (reg_address)
      REG_ID:             reg_read_data = ID_VALUE;
      REG_CONTROL:        reg_read_data = {15'd0, ring_link_enable};
      REG_REPLAY_TIMEOUT: reg_read_data = ring_replay_timeout;
      REG_LINK_STATUS:    reg_read_data = {13'd0, ring_link_status};
      REG_CRC_ERRORS:     reg_read_data = ring_crc_errors;
      REG_NAKS_SENT:      reg_read_data = ring_naks_sent;
      REG_REPLAYS:        reg_read_data = ring_replays;
      REG_RESTARTS:       reg_read_data = ring_restarts;
      REG_LOCK_LOSSES:    reg_read_data = ring_lock_losses;
      REG_DROPPED:        reg_read_data = ring_dropped;
      default:            reg_read_data = 16'd0;
    endcase
  end

endmodule
