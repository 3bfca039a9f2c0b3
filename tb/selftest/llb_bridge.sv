`timescale 1ns/1ps

// Behavioural stand-in of the bridge, built on the reference link end, so
// that the testbench can be run before the RTL exists. It is not a model of
// the RTL's timing.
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
  output logic                   isp_valid,
  input  logic                   isp_ready,
  output logic [63:0]            isp_data,
  output logic [7:0]             isp_keep,
  output logic                   isp_last,
  output logic                   isp_tc,
  output logic                   isp_error,
  input  logic                   cam_valid,
  output logic                   cam_ready,
  input  logic [63:0]            cam_data,
  input  logic [7:0]             cam_keep,
  input  logic                   cam_last,
  input  logic                   cam_tc,
  input  logic [127:0]           phy_rx_data,
  input  logic [15:0]            phy_rx_ctrl,
  input  logic [3:0]             phy_rx_valid,
  output logic [127:0]           phy_tx_data,
  output logic [15:0]            phy_tx_ctrl,
  output logic [3:0]             phy_tx_valid,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
  import llb_ref_pkg::*;
  import llb_link_pkg::*;
  import llb_deskew_pkg::*;

  llb_link_end     link   = new("bridge model");
  llb_deskew_model deskew = new(DESKEW_DEPTH);

  logic [15:0]  ring_control;
  logic [15:0]  ring_timeout;
  logic [15:0]  core_control;
  logic [15:0]  core_timeout;
  bit           config_sent;              // the core holds the ring's configuration
  bit           config_reload;            // ring copy to be loaded from the core
  longint       ring_cycle;
  longint       config_release_cycle;     // ring cycle from which the core may take a write
  logic [15:0]  status[16];
  logic         ring_after_header;
  logic         ring_mine;
  logic         ring_write;
  logic [7:0]   ring_address;
  int           status_timer;
  realtime      core_edge_time;
  realtime      core_period;

  llb_packet    cam_packet;
  bit           cam_open;
  bit           cam_dropping;
  int           cam_restarts;
  bit           isp_open;
  int           isp_class;
  int           isp_turn;

  // The core takes a written configuration 63 ring cycles after the write,
  // and shows it one core cycle later, so the default sits just inside the
  // bound of 64 ring cycles.
  localparam int CONFIG_DELAY_CYCLES = 63;

  // After link enable returns to 1 the first marker row or INIT word
  // leaves 124 rows after the core takes it, just inside the 128 rows of
  // the specification.
  localparam int ENABLE_DELAY_ROWS = 124;

  // CORE COPY OF THE CONFIGURATION
  // Named as in the RTL so that the configuration bound check binds to
  // either design.
  if (1) begin : u_regs
    logic        config_load;
    logic [16:0] config_word;
    logic        cfg_link_enable;
    logic [15:0] cfg_replay_timeout;
  end

  // RESET TIMING
  // By default outputs reach their reset values on the last edge that the
  // specification allows, and the ring logic leaves reset as late as it
  // may. Plusargs move either past its limit, and can slow the control
  // words, space the INIT answers less, or hold back the configuration and
  // the first rows after link enable returns, to show that the bench fails.
  int           reset_edges         = RESET_EDGES;
  int           ring_leave_cycles   = RESET_LEAVE_CYCLES;
  int           config_delay_cycles = CONFIG_DELAY_CYCLES;
  int           core_low_edges;
  int           phy_low_edges;
  int           phy_core_low_edges;
  int           ring_low_edges;
  int           ring_high_edges;
  bit           ring_in_reset;

  assign scan_out = '0;

  initial begin
    int value;
    core_period = 0.909;
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("ring_leave_cycles=%d", ring_leave_cycles));
    void'($value$plusargs("config_delay_cycles=%d", config_delay_cycles));
    link.enable_delay_rows = ENABLE_DELAY_ROWS;
    if ($value$plusargs("enable_delay_rows=%d", value))
      link.enable_delay_rows = value;
    if ($value$plusargs("answer_gap_rows=%d", value))
      link.answer_gap_rows = value;
    if ($value$plusargs("ack_latency_rows=%d", value))
      link.ack_latency_rows = value;
  end

  // PHY DOMAIN
  always @(posedge phy_clk) begin
    logic [127:0] row_data;
    logic [15:0]  row_ctrl;
    bit           lost;
    row_t         row;
    phy_low_edges      = phy_rst_n ? 0 : phy_low_edges + 1;
    phy_core_low_edges = core_rst_n ? 0 : phy_core_low_edges + 1;
    if (phy_low_edges >= reset_edges || phy_core_low_edges >= reset_edges) begin
      deskew.reset();
      if (phy_core_low_edges >= reset_edges)
        link.core_reset();
      else
        link.go_down();
      phy_tx_valid <= 4'h0;
      phy_tx_data  <= {2{filler_word()}};
      phy_tx_ctrl  <= 16'h0101;
    end else begin
      if (link.quiet())
        deskew.reset();
      else if (deskew.step(phy_rx_valid, phy_rx_data, phy_rx_ctrl, row_data, row_ctrl, lost))
        link.receive_row(row_data, row_ctrl);
      if (lost)
        link.lose_lock();
      link.locked = deskew.locked;
      row = link.transmit_row();
      phy_tx_valid <= 4'hF;
      phy_tx_data  <= row.data;
      phy_tx_ctrl  <= row.ctrl;
    end
  end

  // CORE DOMAIN
  always @(posedge core_clk) begin
    if (core_edge_time > 0)
      core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= reset_edges) begin
      link.core_reset();
      isp_data     <= '0;
      isp_keep     <= '0;
      isp_last     <= 0;
      isp_tc       <= 0;
      isp_error    <= 0;
      core_control  = 16'h0001;
      core_timeout  = 16'h0100;
      config_sent   = 0;
      u_regs.config_load        <= 0;
      u_regs.cfg_link_enable    <= 1;
      u_regs.cfg_replay_timeout <= 16'h0100;
      isp_valid    <= 0;
      cam_ready    <= 0;
      cam_open      = 0;
      cam_dropping  = 0;
      cam_restarts  = 0;
      isp_open      = 0;
      isp_turn      = 0;
    end else begin
      u_regs.config_load <= 0;
      if (ring_rst_n && !config_sent && !config_reload && ring_cycle >= config_release_cycle) begin
        core_control = ring_control;
        core_timeout = ring_timeout;
        config_sent  = 1;
        u_regs.config_load <= 1;
        u_regs.config_word <= {core_control[0], core_timeout};
      end
      u_regs.cfg_link_enable    <= core_control[0];
      u_regs.cfg_replay_timeout <= core_timeout;
      link.link_enable = core_control[0];
      link.replay_timeout_rows = core_timeout == 0 ? 0 : int'($ceil(core_timeout * 16 * core_period / 3.430));

      // camera port
      if (link.restarts != cam_restarts) begin
        cam_restarts = link.restarts;
        if (cam_open)
          cam_dropping = 1;
      end
      if (cam_valid && cam_ready) begin
        int count;
        if (!cam_open) begin
          cam_packet = new(0, cam_tc, 0, 0);
          cam_open   = 1;
        end
        count = cam_last ? keep_count(cam_keep) : 8;
        for (int b = 0; b < count; b++)
          cam_packet.bytes.push_back(cam_data[8*b +: 8]);
        if (cam_last) begin
          if (!cam_dropping)
            link.tx_packets[cam_packet.cls].push_back(cam_packet);
          cam_open     = 0;
          cam_dropping = 0;
        end
      end
      cam_ready <= link.tx_packets[0].size() + link.tx_packets[1].size() < 3;

      // ISP port
      if (!isp_valid || isp_ready) begin
        if (!isp_open) begin
          for (int i = 0; i < 2 && !isp_open; i++) begin
            if (link.rx_has_word(isp_turn ^ i)) begin
              isp_class = isp_turn ^ i;
              isp_open  = 1;
            end
          end
        end
        if (isp_open && link.rx_has_word(isp_class)) begin
          logic [63:0] data;
          logic [7:0]  keep;
          bit          last;
          bit          error;
          bit          first;
          link.rx_take_word(isp_class, data, keep, last, error, first);
          isp_valid <= 1;
          isp_data  <= data;
          isp_keep  <= keep;
          isp_last  <= last;
          isp_error <= error;
          isp_tc    <= isp_class;
          if (last) begin
            isp_open = 0;
            isp_turn = isp_class ^ 1;
          end
        end else
          isp_valid <= 0;
      end
    end
  end

  // RING DOMAIN
  function automatic logic [15:0] saturate(int value);
    return value > 16'hFFFF ? 16'hFFFF : value[15:0];
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_low_edges  = ring_rst_n ? 0 : ring_low_edges + 1;
    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
    ring_in_reset   = ring_low_edges >= reset_edges || ring_rst_n && ring_high_edges <= ring_leave_cycles;
    if (ring_in_reset) begin
      ring_out_valid   <= 0;
      ring_control      = 16'h0001;
      ring_timeout      = 16'h0100;
      ring_after_header = 0;
      config_reload     = 1;
      for (int a = 0; a < 16; a++)
        status[a] = '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
      if (ring_in_valid && ring_after_header) begin
        ring_after_header = 0;
        if (ring_mine) begin
          if (ring_write) begin
            if (ring_address == REG_CONTROL)
              ring_control = ring_in_data & 16'h0001;
            if (ring_address == REG_REPLAY_TIMEOUT)
              ring_timeout = ring_in_data;
            if (ring_address == REG_CONTROL || ring_address == REG_REPLAY_TIMEOUT) begin
              if (config_sent || config_reload)
                config_release_cycle = ring_cycle + config_delay_cycles;
              config_reload = 0;
              config_sent   = 0;
            end
          end else begin
            case (ring_address)
              REG_ID:             ring_out_data <= ID_VALUE;
              REG_CONTROL:        ring_out_data <= ring_control;
              REG_REPLAY_TIMEOUT: ring_out_data <= ring_timeout;
              default:            ring_out_data <= ring_address < 16 ? status[ring_address] : 16'h0000;
            endcase
          end
        end
      end else if (ring_in_valid) begin
        ring_after_header = 1;
        ring_write        = ring_in_data[15];
        ring_address      = ring_in_data[7:0];
        ring_mine         = !ring_in_data[14] && ring_in_data[13:8] == 0;
        if (ring_mine)
          ring_out_data <= ring_in_data | 16'h4000;
        else if (!ring_in_data[14])
          ring_out_data <= {ring_in_data[15:14], ring_in_data[13:8] - 6'd1, ring_in_data[7:0]};
      end else
        ring_after_header = 0;

      if (++status_timer >= 32) begin
        status_timer = 0;
        for (int a = 0; a < 16; a++)
          status[a] = '0;
        if (core_rst_n && config_reload) begin
          ring_control  = core_control;
          ring_timeout  = core_timeout;
          config_reload = 0;
        end
        if (core_rst_n) begin
          status[REG_LINK_STATUS] = {13'd0, link.locked, link.state};
          status[REG_CRC_ERRORS]  = saturate(link.crc_errors);
          status[REG_NAKS_SENT]   = saturate(link.naks_sent);
          status[REG_REPLAYS]     = saturate(link.replays);
          status[REG_RESTARTS]    = saturate(link.restarts);
          status[REG_LOCK_LOSSES] = saturate(link.lock_losses);
          status[REG_DROPPED]     = saturate(link.dropped);
        end
      end
    end
  end

endmodule
