// Unit test of the registers, the ring node and both clock crossings, on unrelated clocks.
module tb_llb_regs;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS
  logic core_clk;
  logic ring_clk;
  int   core_period;
  int   ring_period;

  initial begin
    core_period = 905 + int'($urandom_range(0, 8));
    ring_period = 9970 + int'($urandom_range(0, 60));
    if ($value$plusargs("core_period_ps=%d", core_period)) $display("core_clk period from the command line");
    if ($value$plusargs("ring_period_ps=%d", ring_period)) $display("ring_clk period from the command line");
    $display("core_clk period %0d ps, ring_clk period %0d ps", core_period, ring_period);
  end

  initial begin
    core_clk = 1'b0;
    #(1 + $urandom_range(0, 900));
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1 + $urandom_range(0, 9000));
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2);
      ring_clk = 1'b0;
      #(ring_period - ring_period / 2);
    end
  end

  // RESET SYNCHRONIZER MODELS
  // Three stages cleared by the pin, then two plain stages, as at the top.
  logic       core_rst_n;
  logic       ring_rst_n;
  logic [2:0] core_core_head;
  logic [1:0] core_core_tail;
  logic [2:0] core_ring_head;
  logic [1:0] core_ring_tail;
  logic [2:0] ring_ring_head;
  logic [1:0] ring_ring_tail;
  logic [2:0] ring_core_head;
  logic [1:0] ring_core_tail;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_core_head <= 3'd0;
    else core_core_head <= {core_core_head[1:0], 1'b1};
  end

  always @(posedge core_clk) core_core_tail <= {core_core_tail[0], core_core_head[2]};

  always @(posedge core_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) core_ring_head <= 3'd0;
    else core_ring_head <= {core_ring_head[1:0], 1'b1};
  end

  always @(posedge core_clk) core_ring_tail <= {core_ring_tail[0], core_ring_head[2]};

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_ring_head <= 3'd0;
    else ring_ring_head <= {ring_ring_head[1:0], 1'b1};
  end

  always @(posedge ring_clk) ring_ring_tail <= {ring_ring_tail[0], ring_ring_head[2]};

  always @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) ring_core_head <= 3'd0;
    else ring_core_head <= {ring_core_head[1:0], 1'b1};
  end

  always @(posedge ring_clk) ring_core_tail <= {ring_core_tail[0], ring_core_head[2]};

  logic core_reset;
  logic core_ring_reset;
  logic ring_reset;
  logic ring_core_reset;
  logic ring_release_next;              // ring_reset falls at the next ring_clk edge

  assign core_reset        = ~core_core_tail[1];
  assign core_ring_reset   = ~core_ring_tail[1];
  assign ring_reset        = ~ring_ring_tail[1];
  assign ring_core_reset   = ~ring_core_tail[1];
  assign ring_release_next = ring_ring_tail[0] & ~ring_ring_tail[1];

  // Edge times of the resets
  time core_reset_rise;
  time core_reset_fall;
  time core_ring_reset_rise;
  time ring_reset_rise;
  time ring_reset_fall;
  time ring_core_reset_rise;
  time ring_core_reset_fall;

  always @(posedge core_reset)      core_reset_rise      = $time;
  always @(negedge core_reset)      core_reset_fall      = $time;
  always @(posedge core_ring_reset) core_ring_reset_rise = $time;
  always @(posedge ring_reset)      ring_reset_rise      = $time;
  always @(negedge ring_reset)      ring_reset_fall      = $time;
  always @(posedge ring_core_reset) ring_core_reset_rise = $time;
  always @(negedge ring_core_reset) ring_core_reset_fall = $time;

  // The neighbouring nodes belong to other blocks and have a reset of their own.
  logic bench_reset;

  // RING: MASTER, NODE A (HOP 0), DUT (HOP 1), NODE B (HOP 2)
  logic        master_valid;
  logic [15:0] master_data;
  logic        a_valid;
  logic [15:0] a_data;
  logic        dut_valid;
  logic [15:0] dut_data;
  logic        b_valid;
  logic [15:0] b_data;

  logic [15:0] a_memory [256];
  logic [15:0] b_memory [256];
  logic        a_write;
  logic [7:0]  a_address;
  logic [15:0] a_write_data;
  logic        b_write;
  logic [7:0]  b_address;
  logic [15:0] b_write_data;

  llb_ring_node u_node_a (
    .clk            (ring_clk),
    .reset          (bench_reset),
    .in_valid       (master_valid),
    .in_data        (master_data),
    .out_valid      (a_valid),
    .out_data       (a_data),
    .reg_write      (a_write),
    .reg_address    (a_address),
    .reg_write_data (a_write_data),
    .reg_read_data  (a_memory[a_address])
  );

  always @(posedge ring_clk) begin
    if (a_write) a_memory[a_address] <= a_write_data;
  end

  logic        cfg_link_enable;
  logic [15:0] cfg_replay_timeout;
  logic [1:0]  link_state;
  logic        rx_locked;
  logic [1:0]  stat_crc_error;
  logic        stat_nak_sent;
  logic [1:0]  stat_replay;
  logic        stat_restart;
  logic        stat_lock_lost;
  logic [1:0]  stat_dropped;

  llb_regs dut (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_ring_reset    (core_ring_reset),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_core_reset    (ring_core_reset),
    .ring_in_valid      (a_valid),
    .ring_in_data       (a_data),
    .ring_out_valid     (dut_valid),
    .ring_out_data      (dut_data),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_replay_timeout (cfg_replay_timeout),
    .link_state         (link_state),
    .rx_locked          (rx_locked),
    .stat_crc_error     (stat_crc_error),
    .stat_nak_sent      (stat_nak_sent),
    .stat_replay        (stat_replay),
    .stat_restart       (stat_restart),
    .stat_lock_lost     (stat_lock_lost),
    .stat_dropped       (stat_dropped)
  );

  llb_ring_node u_node_b (
    .clk            (ring_clk),
    .reset          (bench_reset),
    .in_valid       (dut_valid),
    .in_data        (dut_data),
    .out_valid      (b_valid),
    .out_data       (b_data),
    .reg_write      (b_write),
    .reg_address    (b_address),
    .reg_write_data (b_write_data),
    .reg_read_data  (b_memory[b_address])
  );

  always @(posedge ring_clk) begin
    if (b_write) b_memory[b_address] <= b_write_data;
  end

  // ERRORS
  int errors;

  task automatic fail(input string message);
    $error("%0t ps: %s", $time, message);
    errors++;
  endtask

  // REFERENCE MODEL
  logic [15:0] a_model [256];
  logic [15:0] b_model [256];
  logic        ring_enable_model;
  logic [15:0] ring_timeout_model;
  logic [5:0][15:0] count_model;        // CRC_ERRORS .. DROPPED, in address order
  logic        status_cleared;          // status reads expect 0

  localparam logic [15:0] ID_VALUE = 16'h4C42;

  function automatic logic [15:0] saturate(input logic [15:0] count, input int increment);
    int sum;
    sum = int'(count) + increment;
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  // EVENT DRIVER
  // Events change on the falling edge, so each one meets the reset that the
  // registers see at the next rising edge. The first cycle after a core reset
  // carries every event.
  int   event_mode;                     // 0 none, 1 random, 2 every event
  logic core_reset_before;

  always @(negedge core_clk) begin
    logic [1:0] crc;
    logic       nak;
    logic [1:0] replay;
    logic       restart;
    logic       lock;
    logic [1:0] drop;

    crc     = 2'd0;
    nak     = 1'b0;
    replay  = 2'd0;
    restart = 1'b0;
    lock    = 1'b0;
    drop    = 2'd0;

    if (core_reset !== 1'b0) begin
      for (int i = 0; i < 6; i++) count_model[i] = 16'd0;
    end
    else if (event_mode == 2 || core_reset_before === 1'b1) begin
      crc     = 2'b11;
      nak     = 1'b1;
      replay  = 2'b11;
      restart = 1'b1;
      lock    = 1'b1;
      drop    = 2'b11;
    end
    else if (event_mode == 1) begin
      crc     = 2'($urandom_range(0, 3));
      nak     = ($urandom_range(0, 3) == 0);
      replay  = 2'($urandom_range(0, 3));
      restart = ($urandom_range(0, 7) == 0);
      lock    = ($urandom_range(0, 1) == 0);
      drop    = 2'($urandom_range(0, 3));
    end

    if (core_reset === 1'b0) begin
      count_model[0] = saturate(count_model[0], int'(crc[0]) + int'(crc[1]));
      count_model[1] = saturate(count_model[1], int'(nak));
      count_model[2] = saturate(count_model[2], int'(replay[0]) + int'(replay[1]));
      count_model[3] = saturate(count_model[3], int'(restart));
      count_model[4] = saturate(count_model[4], int'(lock));
      count_model[5] = saturate(count_model[5], int'(drop[0]) + int'(drop[1]));
    end

    stat_crc_error    <= crc;
    stat_nak_sent     <= nak;
    stat_replay       <= replay;
    stat_restart      <= restart;
    stat_lock_lost    <= lock;
    stat_dropped      <= drop;
    core_reset_before  = core_reset;
  end

  // Model counts by ring cycle, newest last, for the age of status reads
  logic [5:0][15:0] count_history [$];

  always @(posedge ring_clk) begin
    count_history.push_back(count_model);
    if (count_history.size() > 100) void'(count_history.pop_front());
  end

  // CORE CONFIGURATION LOG
  typedef struct packed {
    logic        enable;
    logic [15:0] timeout;
  } config_t;

  config_t config_log [$];
  time     config_log_time [$];
  config_t config_last;
  logic    monitor_on;

  always @(negedge core_clk) begin
    if (monitor_on && {cfg_link_enable, cfg_replay_timeout} !== config_last) begin
      config_last = {cfg_link_enable, cfg_replay_timeout};
      config_log.push_back(config_last);
      config_log_time.push_back($time);
    end
  end

  // OUTPUT CHECKS
  logic ring_reset_at_edge;

  always @(posedge ring_clk) ring_reset_at_edge <= ring_reset;

  always @(negedge ring_clk) begin
    if (monitor_on && ring_reset_at_edge === 1'b1 && dut_valid !== 1'b0) begin
      fail("ring_out_valid set during a ring reset");
    end
    if (monitor_on && ring_reset_at_edge === 1'b0 && ($isunknown(dut_valid) || (dut_valid && $isunknown(dut_data)))) begin
      fail("ring output unknown");
    end
  end

  always @(negedge core_clk) begin
    if (monitor_on && core_reset === 1'b0 && $isunknown({cfg_link_enable, cfg_replay_timeout})) begin
      fail("configuration output unknown");
    end
  end

  // HELD WORDS
  // The word on the crossing may change only while no transfer is
  // outstanding, that is with the acknowledge back at the source.
  logic [16:0]  config_held_last;
  logic         config_idle_last;
  logic [115:0] status_held_last;
  logic         status_idle_last;

  always @(negedge ring_clk) begin
    if (monitor_on && !config_idle_last && dut.u_config_crossing.held !== config_held_last) begin
      fail("configuration word changed during its transfer");
    end
    config_held_last = dut.u_config_crossing.held;
    config_idle_last = (dut.u_config_crossing.request === dut.u_config_crossing.acknowledge_seen)
                       || ring_reset || ring_core_reset;
  end

  always @(negedge core_clk) begin
    if (monitor_on && !status_idle_last && dut.u_status_crossing.held !== status_held_last) begin
      fail("status word changed during its transfer");
    end
    status_held_last = dut.u_status_crossing.held;
    status_idle_last = (dut.u_status_crossing.request === dut.u_status_crossing.acknowledge_seen)
                       || core_reset || core_ring_reset;
  end

  // RING MASTER
  logic [15:0] received [$];

  always @(negedge ring_clk) begin
    if (b_valid === 1'b1) received.push_back(b_data);
  end

  typedef struct packed {
    logic        write;
    logic        done;
    logic [5:0]  hops;
    logic [7:0]  address;
    logic [15:0] value;
  } access_t;

  function automatic access_t make_access(input logic write, input int hops, input logic [7:0] address,
                                          input logic [15:0] value);
    access_t access;
    access.write   = write;
    access.done    = 1'b0;
    access.hops    = 6'(hops);
    access.address = address;
    access.value   = value;
    return access;
  endfunction

  function automatic logic [15:0] header_of(input access_t access);
    return {access.write, access.done, access.hops, access.address};
  endfunction

  // Header and data flit expected back at the master, with the models updated
  // by a write. Status reads are taken as quiet here: the status has not
  // changed for more than 64 ring cycles.
  function automatic logic [31:0] expect_access(input access_t access);
    logic [15:0] header;
    logic [15:0] data;
    header = header_of(access);
    data   = access.value;
    if (!access.done && access.hops < 6'd3) begin
      header[14]   = 1'b1;
      header[13:8] = 6'd0;
      case (access.hops)
        6'd0: begin
          if (access.write) a_model[access.address] = access.value;
          else data = a_model[access.address];
        end
        6'd2: begin
          if (access.write) b_model[access.address] = access.value;
          else data = b_model[access.address];
        end
        default: begin
          if (access.write) begin
            if (access.address == 8'h01) ring_enable_model = access.value[0];
            if (access.address == 8'h02) ring_timeout_model = access.value;
          end
          else begin
            case (access.address)
              8'h00:   data = ID_VALUE;
              8'h01:   data = {15'd0, ring_enable_model};
              8'h02:   data = ring_timeout_model;
              8'h03:   data = {13'd0, rx_locked, link_state};
              8'h04:   data = count_model[0];
              8'h05:   data = count_model[1];
              8'h06:   data = count_model[2];
              8'h07:   data = count_model[3];
              8'h08:   data = count_model[4];
              8'h09:   data = count_model[5];
              default: data = 16'd0;
            endcase
            if (status_cleared && access.address >= 8'h03 && access.address <= 8'h09) data = 16'd0;
          end
        end
      endcase
    end
    else if (!access.done) begin
      header[13:8] = access.hops - 6'd3;
    end
    return {header, data};
  endfunction

  // Sends the transactions back to back from the current falling edge.
  task automatic send_now(input access_t accesses [$]);
    received.delete();
    foreach (accesses[i]) begin
      master_valid = 1'b1;
      master_data  = header_of(accesses[i]);
      @(negedge ring_clk);
      master_data  = accesses[i].value;
      @(negedge ring_clk);
    end
    master_valid = 1'b0;
    master_data  = 16'd0;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic check_burst_now(input access_t accesses [$], input string name);
    logic [31:0] expected [$];
    foreach (accesses[i]) expected.push_back(expect_access(accesses[i]));
    send_now(accesses);
    if (received.size() != 2 * accesses.size()) begin
      fail($sformatf("%s: %0d flits back, expected %0d", name, received.size(), 2 * accesses.size()));
    end
    else begin
      foreach (accesses[i]) begin
        if ({received[2*i], received[2*i+1]} !== expected[i]) begin
          fail($sformatf("%s: transaction %0d (header %h data %h) returned %h %h, expected %h %h",
                         name, i, header_of(accesses[i]), accesses[i].value, received[2*i],
                         received[2*i+1], expected[i][31:16], expected[i][15:0]));
        end
      end
    end
  endtask

  task automatic check_burst(input access_t accesses [$], input string name);
    @(negedge ring_clk);
    check_burst_now(accesses, name);
  endtask

  task automatic check_one(input logic write, input int hops, input logic [7:0] address,
                           input logic [15:0] value, input string name);
    access_t accesses [$];
    accesses.push_back(make_access(write, hops, address, value));
    check_burst(accesses, name);
  endtask

  task automatic write_dut(input logic [7:0] address, input logic [15:0] value);
    check_one(1'b1, 1, address, value, $sformatf("write %h", address));
  endtask

  // Reads a status register while counts move. The value must lie between
  // the model's count 64 ring cycles before the read and its count now.
  task automatic check_status_age(input int index);
    access_t     accesses [$];
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] value;
    accesses.push_back(make_access(1'b0, 1, 8'(4 + index), 16'h0000));
    @(negedge ring_clk);
    send_now(accesses);
    value = received[1];
    high  = count_model[index];
    low   = count_history[count_history.size() - 72][index];
    if (value < low || value > high) begin
      fail($sformatf("counter %0d read %h, expected %h to %h", index, value, low, high));
    end
  endtask

  task automatic check_quiet_status(input string name);
    access_t accesses [$];
    for (int address = 3; address <= 9; address++) begin
      accesses.push_back(make_access(1'b0, 1, 8'(address), 16'h5A5A));
    end
    check_burst(accesses, name);
  endtask

  task automatic check_ring_config(input string name);
    access_t accesses [$];
    accesses.push_back(make_access(1'b0, 1, 8'h01, 16'h0000));
    accesses.push_back(make_access(1'b0, 1, 8'h02, 16'h0000));
    check_burst(accesses, name);
  endtask

  // Compares the core's configuration with the ring copy, then reads the copy.
  task automatic check_config(input string name);
    if ({cfg_link_enable, cfg_replay_timeout} !== {ring_enable_model, ring_timeout_model}) begin
      fail($sformatf("%s: core configuration %b %h, expected %b %h", name, cfg_link_enable,
                     cfg_replay_timeout, ring_enable_model, ring_timeout_model));
    end
    check_ring_config(name);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic set_link_status(input logic [1:0] state, input logic locked);
    @(negedge core_clk);
    link_state = state;
    rx_locked  = locked;
  endtask

  // Holds reset pins low for a time, after a delay. The parity of the
  // configuration request toggle at that point is counted, since a toggle
  // left at 1 is the case that a reset must not turn into a transfer.
  int odd_toggles;
  int even_toggles;

  task automatic pulse_reset(input logic core, input logic ring, input int delay, input int length);
    #(delay);
    if (dut.u_config_crossing.request === 1'b1) odd_toggles++;
    else even_toggles++;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  function automatic string show(input config_t value);
    return $sformatf("%b/%h", value.enable, value.timeout);
  endfunction

  function automatic config_t reset_config();
    return {1'b1, 16'h0100};
  endfunction

  // First-cycle access: a read of CONTROL whose header reaches the registers in
  // their first ring cycle after reset.
  task automatic access_after_ring_reset(input string name);
    access_t accesses [$];
    accesses.push_back(make_access(1'b0, 1, 8'h01, 16'h0000));
    @(negedge ring_clk);
    while (ring_release_next !== 1'b1) @(negedge ring_clk);
    check_burst_now(accesses, name);
  endtask

  // First-cycle read of CONTROL after a ring reset alone. The status copy
  // that reloads the ring copy can land before or after the read, so the
  // reset value and the core's value are both right.
  int reads_before_copy;
  int reads_after_copy;

  task automatic control_after_ring_reset(input string name, input logic core_enable);
    access_t accesses [$];
    accesses.push_back(make_access(1'b0, 1, 8'h01, 16'h0000));
    @(negedge ring_clk);
    while (ring_release_next !== 1'b1) @(negedge ring_clk);
    send_now(accesses);
    if (received.size() != 2 || received[0] !== {1'b0, 1'b1, 6'd0, 8'h01}) begin
      fail($sformatf("%s: %0d flits back", name, received.size()));
    end
    else if (received[1] === {15'd0, core_enable}) begin
      reads_after_copy++;
    end
    else if (received[1] === {15'd0, reset_config().enable}) begin
      reads_before_copy++;
    end
    else begin
      fail($sformatf("%s: CONTROL read %h, core %b", name, received[1], core_enable));
    end
  endtask

  // A write whose header reaches the registers a number of cycles after the
  // first ring cycle out of reset.
  time race_write_time;

  task automatic write_after_ring_reset(input logic [7:0] address, input logic [15:0] value, input int offset,
                                        input string name);
    access_t accesses [$];
    accesses.push_back(make_access(1'b1, 1, address, value));
    @(negedge ring_clk);
    while (ring_release_next !== 1'b1) @(negedge ring_clk);
    wait_ring(offset);
    race_write_time = $time;
    check_burst_now(accesses, name);
  endtask

  // Configuration writes between a ring reset and the first status copy
  int   writes_before_copy;
  logic copy_awaited;

  always @(negedge ring_clk) begin
    if (ring_reset === 1'b1) begin
      copy_awaited = 1'b1;
    end
    else begin
      if (copy_awaited === 1'b1 && dut.reg_write === 1'b1 && (dut.reg_address == 8'h01 || dut.reg_address == 8'h02)) begin
        writes_before_copy++;
      end
      if (dut.status_load === 1'b1) copy_awaited = 1'b0;
    end
  end

  // Sends a transaction to the registers without waiting for it to return,
  // for a write that a reset may cut.
  task automatic send_unchecked(input logic write, input logic [7:0] address, input logic [15:0] value);
    access_t access;
    access = make_access(write, 1, address, value);
    @(negedge ring_clk);
    master_valid = 1'b1;
    master_data  = header_of(access);
    @(negedge ring_clk);
    master_data  = access.value;
    @(negedge ring_clk);
    master_valid = 1'b0;
    master_data  = 16'd0;
  endtask

  task automatic clear_config_log();
    @(negedge core_clk);
    config_log.delete();
    config_log_time.delete();
    config_last = {cfg_link_enable, cfg_replay_timeout};
  endtask

  // RING RESET ALONE
  // After an odd number of writes neither the core configuration nor the
  // counters change, and ring reads return the core's configuration again.
  // Trials from 4 on reset the ring while a fourth write is on its way, a
  // few nanoseconds later each time, so every stage of the transfer is hit.
  task automatic ring_reset_alone(input int trial);
    config_t kept;
    config_t in_flight;
    config_t expected;
    int      first;
    string   name;
    name = $sformatf("ring reset %0d", trial);

    write_dut(8'h01, 16'h0000);
    write_dut(8'h02, 16'h2000 + 16'(trial));
    write_dut(8'h02, 16'h3000 + 16'(trial));
    wait_ring(64);
    check_config({name, " before"});

    event_mode = 1;
    clear_config_log();
    kept      = config_last;
    in_flight = config_last;
    if (trial >= 4) begin
      in_flight = {1'b0, 16'h4000 + 16'(trial)};
      fork
        send_unchecked(1'b1, 8'h02, in_flight.timeout);
        pulse_reset(1'b0, 1'b1, (trial - 4) * 9000 + int'($urandom_range(0, 9000)), 40000);
      join
    end
    else begin
      pulse_reset(1'b0, 1'b1, int'($urandom_range(0, 12000)), 40000);
    end
    control_after_ring_reset({name, " first cycle"}, kept.enable);
    wait_ring(64);
    event_mode = 0;
    wait_ring(70);

    // The write in flight may still land, but no later than the edge at
    // which the reset reaches the core.
    first = 0;
    if (config_log.size() > 0 && config_log[0] == in_flight && config_log_time[0] < core_ring_reset_rise + time'(core_period)) begin
      first = 1;
    end
    if (config_log.size() != first) begin
      foreach (config_log[i]) $display("%s at %0t", show(config_log[i]), config_log_time[i]);
      $display("ring reset %0t to %0t", ring_reset_rise, ring_reset_fall);
      fail($sformatf("%s: %0d core configuration changes", name, config_log.size()));
    end
    expected           = (first == 1) ? in_flight : kept;
    ring_enable_model  = expected.enable;
    ring_timeout_model = expected.timeout;
    check_config({name, " after"});
    check_quiet_status({name, " status"});
  endtask

  logic pulse_busy;

  // CORE RESET ALONE
  // The core takes reset values, and the ring copy once both domains are out
  // of reset. Odd trials hold the reset long enough to read the status in it.
  task automatic core_reset_alone(input int trial);
    config_t written;
    int      delay;
    int      length;
    int      first;
    string   name;
    name = $sformatf("core reset %0d", trial);

    write_dut(8'h01, 16'h0000);
    write_dut(8'h02, 16'h5000 + 16'(trial));
    write_dut(8'h02, 16'h6000 + 16'(trial));
    written = {1'b0, 16'h6000 + 16'(trial)};
    wait_ring(64);
    check_config({name, " before"});
    set_link_status(2'd3, 1'b1);
    wait_ring(8);

    event_mode = 1;
    clear_config_log();
    length = (trial % 2 == 1) ? 500000 : 40000;
    delay  = (trial >= 4) ? (trial - 4) * 9000 + int'($urandom_range(0, 9000)) : int'($urandom_range(0, 12000));
    pulse_busy = 1'b1;
    fork
      begin
        pulse_reset(1'b1, 1'b0, delay, length);
        pulse_busy = 1'b0;
      end
    join_none
    if (trial >= 4) begin
      written = {1'b0, 16'h7000 + 16'(trial)};
      write_dut(8'h02, written.timeout);
    end
    if (trial % 2 == 1) begin
      wait (ring_core_reset === 1'b1);
      wait_ring(2);
      status_cleared = 1'b1;
      check_quiet_status({name, " status during reset"});
      status_cleared = 1'b0;
      check_ring_config({name, " ring copy during reset"});
    end
    wait (pulse_busy === 1'b0);
    wait (ring_core_reset === 1'b0);
    wait_ring(64);
    event_mode = 0;
    wait_ring(70);

    // A change is logged half a cycle after its edge, and the transfer in
    // flight may land on the edge at which the reset rises.
    first = 0;
    if (config_log.size() > 2 && config_log[0] == written && config_log_time[0] < core_reset_rise + time'(core_period)) begin
      first = 1;
    end
    if (config_log.size() != first + 2) begin
      foreach (config_log[i]) $display("%s at %0t", show(config_log[i]), config_log_time[i]);
      $display("core reset %0t to %0t, in the ring until %0t", core_reset_rise, core_reset_fall, ring_core_reset_fall);
      fail($sformatf("%s: %0d core configuration changes", name, config_log.size()));
    end
    else begin
      if (config_log[first] != reset_config() || config_log_time[first] < core_reset_rise
          || config_log_time[first] > core_reset_fall) begin
        fail($sformatf("%s: core configuration became %s at %0t, outside the reset", name,
                       show(config_log[first]), config_log_time[first]));
      end
      if (config_log[first+1] != written || config_log_time[first+1] < ring_core_reset_fall) begin
        fail($sformatf("%s: core configuration became %s at %0t, reset ended in the ring at %0t",
                       name, show(config_log[first+1]), config_log_time[first+1], ring_core_reset_fall));
      end
    end
    check_config({name, " after"});
    check_quiet_status({name, " status"});
  endtask

  // RING WRITE AHEAD OF THE RELOAD
  // A write just after a ring reset sets its own field, and the other field
  // takes the core's value. From trial 6 on a core reset starts with the ring
  // reset and ends from 20 ns before to 90 ns after it, so that the status
  // copy comes first in the early trials and after the write in the last.
  task automatic ring_write_race(input int trial);
    config_t earlier;
    config_t expected;
    logic    overlap;
    int      delay;
    int      core_length;
    string   name;
    name    = $sformatf("ring write race %0d", trial);
    overlap = (trial >= 6);

    write_dut(8'h01, 16'h0001);
    write_dut(8'h02, 16'h5000 + 16'(trial));
    write_dut(8'h02, 16'h5800 + 16'(trial));
    earlier = {1'b1, 16'h5800 + 16'(trial)};
    wait_ring(64);
    check_config({name, " before"});

    expected = overlap ? reset_config() : earlier;
    if (trial % 2 == 0) expected.enable = 1'b0;
    else expected.timeout = 16'h7000 + 16'(trial);

    event_mode = 1;
    clear_config_log();
    delay       = int'($urandom_range(0, 12000));
    core_length = 20000 + (trial - 6) * 20000 + int'($urandom_range(0, 10000));
    fork
      pulse_reset(1'b0, 1'b1, delay, 40000);
      begin
        if (overlap) pulse_reset(1'b1, 1'b0, delay, core_length);
      end
      begin
        if (trial % 2 == 0) write_after_ring_reset(8'h01, 16'h0000, trial % 3, {name, " write"});
        else write_after_ring_reset(8'h02, expected.timeout, trial % 3, {name, " write"});
      end
    join
    wait (ring_reset === 1'b0 && ring_core_reset === 1'b0);
    wait_ring(64);
    event_mode = 0;
    wait_ring(70);

    if (!overlap && (config_log.size() != 1 || config_log[0] != expected || config_log_time[0] < ring_reset_fall)) begin
      foreach (config_log[i]) $display("%s at %0t", show(config_log[i]), config_log_time[i]);
      $display("ring reset %0t to %0t", ring_reset_rise, ring_reset_fall);
      fail($sformatf("%s: core configuration changes, expected one to %s", name, show(expected)));
    end
    if (overlap && (config_log.size() != 2 || config_log[0] != reset_config() || config_log[1] != expected
                    || config_log_time[0] > core_reset_fall || config_log_time[1] < ring_core_reset_fall)) begin
      foreach (config_log[i]) $display("%s at %0t", show(config_log[i]), config_log_time[i]);
      $display("ring reset %0t to %0t, core reset %0t to %0t, in the ring until %0t", ring_reset_rise,
               ring_reset_fall, core_reset_rise, core_reset_fall, ring_core_reset_fall);
      fail($sformatf("%s: core configuration changes, expected reset values then %s", name, show(expected)));
    end
    // Configuration reaches the core within 64 ring cycles of the write, or
    // of the end of the core reset.
    if (config_log.size() > 0) begin
      time start;
      start = (overlap && ring_core_reset_fall > race_write_time) ? ring_core_reset_fall : race_write_time;
      if (config_log_time[config_log.size() - 1] > start + 64 * time'(ring_period)) begin
        fail($sformatf("%s: core configuration changed at %0t, %0t after the write", name,
                       config_log_time[config_log.size() - 1], config_log_time[config_log.size() - 1] - start));
      end
    end
    ring_enable_model  = expected.enable;
    ring_timeout_model = expected.timeout;
    check_config({name, " after"});
    check_quiet_status({name, " status"});
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000_000);
    $fatal(1, "FAIL tb_llb_regs: watchdog");
  end

  // SEQUENCE
  initial begin
    access_t accesses [$];
    errors             = 0;
    odd_toggles        = 0;
    even_toggles       = 0;
    reads_before_copy  = 0;
    reads_after_copy   = 0;
    writes_before_copy = 0;
    monitor_on         = 1'b0;
    status_cleared     = 1'b0;
    event_mode         = 0;
    core_rst_n         = 1'b0;
    ring_rst_n         = 1'b0;
    bench_reset        = 1'b1;
    master_valid       = 1'b0;
    master_data        = 16'd0;
    link_state         = 2'd0;
    rx_locked          = 1'b0;
    ring_enable_model  = 1'b1;
    ring_timeout_model = 16'h0100;
    for (int i = 0; i < 256; i++) begin
      a_memory[i] = 16'hA000 + 16'(i * 7);
      b_memory[i] = 16'hB000 + 16'(i * 13);
      a_model[i]  = a_memory[i];
      b_model[i]  = b_memory[i];
    end

    // POWER-ON RESET
    repeat (6) @(negedge ring_clk);
    bench_reset = 1'b0;
    #($urandom_range(0, 10000));
    core_rst_n = 1'b1;
    #($urandom_range(0, 10000));
    ring_rst_n = 1'b1;
    access_after_ring_reset("first cycle after power-on reset");
    wait (core_reset === 1'b0);
    config_last = {cfg_link_enable, cfg_replay_timeout};
    monitor_on  = 1'b1;
    wait_ring(70);
    check_config("reset values");
    if (config_log.size() != 0) fail("configuration changed after power-on reset");

    // EVERY REGISTER
    accesses.delete();
    for (int address = 0; address < 12; address++) begin
      accesses.push_back(make_access(1'b0, 1, 8'(address), 16'hFFFF));
    end
    accesses.push_back(make_access(1'b0, 1, 8'h7F, 16'h1234));
    accesses.push_back(make_access(1'b0, 1, 8'hFF, 16'h1234));
    check_burst(accesses, "read every register");

    // Writes to read-only and unused addresses are ignored but marked done.
    accesses.delete();
    for (int address = 0; address < 12; address++) begin
      if (address != 1 && address != 2) accesses.push_back(make_access(1'b1, 1, 8'(address), 16'hFFFF));
    end
    accesses.push_back(make_access(1'b1, 1, 8'hC3, 16'hFFFF));
    check_burst(accesses, "write read-only and unused");
    check_quiet_status("status after ignored writes");
    check_one(1'b0, 1, 8'h00, 16'h0000, "ID after ignored write");

    // HOPS
    accesses.delete();
    accesses.push_back(make_access(1'b1, 0, 8'h10, 16'h1111));
    accesses.push_back(make_access(1'b1, 2, 8'h10, 16'h2222));
    accesses.push_back(make_access(1'b0, 0, 8'h10, 16'h0000));
    accesses.push_back(make_access(1'b0, 2, 8'h10, 16'h0000));
    accesses.push_back(make_access(1'b0, 1, 8'h00, 16'h0000));
    accesses.push_back(make_access(1'b0, 3, 8'h00, 16'hABCD));
    accesses.push_back(make_access(1'b1, 5, 8'h01, 16'h0000));
    accesses.push_back(make_access(1'b0, 63, 8'h10, 16'h0F0F));
    check_burst(accesses, "hops back to back");
    check_one(1'b0, 1, 8'h01, 16'h0000, "CONTROL after a write beyond the ring");

    // A header already done passes every node unchanged.
    accesses.delete();
    accesses.push_back(make_access(1'b1, 1, 8'h01, 16'h0000));
    accesses[0].done = 1'b1;
    accesses.push_back(make_access(1'b0, 0, 8'h10, 16'h0000));
    accesses[1].done = 1'b1;
    check_burst(accesses, "done headers");

    // Random transactions, back to back and with gaps
    for (int round = 0; round < 40; round++) begin
      accesses.delete();
      for (int n = 0; n < 1 + int'($urandom_range(0, 4)); n++) begin
        int         hops;
        logic [7:0] address;
        hops    = int'($urandom_range(0, 4));
        address = (hops == 1) ? 8'($urandom_range(0, 12)) : 8'($urandom_range(0, 255));
        accesses.push_back(make_access(1'($urandom_range(0, 1)), hops, address, 16'($urandom)));
      end
      check_burst(accesses, $sformatf("random round %0d", round));
      wait_ring(int'($urandom_range(0, 3)));
    end
    wait_ring(64);
    check_config("configuration after random rounds");

    // CONFIGURATION
    write_dut(8'h01, 16'h0000);
    write_dut(8'h02, 16'hBEEF);
    wait_ring(56);
    check_config("configuration written");
    accesses.delete();
    for (int n = 0; n < 6; n++) accesses.push_back(make_access(1'b1, 1, 8'h02, 16'h0100 + 16'(n * 3)));
    accesses.push_back(make_access(1'b1, 1, 8'h01, 16'h0001));
    check_burst(accesses, "writes back to back");
    wait_ring(56);
    check_config("last of writes back to back");

    // The second write arrives while the first is still crossing.
    accesses.delete();
    accesses.push_back(make_access(1'b1, 1, 8'h01, 16'h0000));
    accesses.push_back(make_access(1'b1, 1, 8'h02, 16'h0ABC));
    check_burst(accesses, "write during a transfer");
    wait_ring(60);
    check_config("write during a transfer");

    // LINK STATUS
    for (int n = 0; n < 8; n++) begin
      set_link_status(2'(n), n[2]);
      wait_ring(66);
      check_quiet_status($sformatf("link status %0d", n));
    end

    // COUNTERS
    event_mode = 1;
    wait_ring(80);
    for (int n = 0; n < 60; n++) begin
      check_status_age(n % 6);
    end
    event_mode = 0;
    wait_ring(66);
    check_quiet_status("counters at rest");

    // RESETS OF ONE DOMAIN
    for (int trial = 0; trial < 12; trial++) ring_reset_alone(trial);
    for (int trial = 0; trial < 12; trial++) core_reset_alone(trial);
    for (int trial = 0; trial < 12; trial++) ring_write_race(trial);
    if (odd_toggles == 0 || even_toggles == 0) begin
      fail($sformatf("request toggle at reset not seen at both values: %0d odd, %0d even",
                     odd_toggles, even_toggles));
    end
    if (writes_before_copy == 0) fail("no ring write arrived ahead of the reload");

    // BOTH RESETS
    write_dut(8'h02, 16'h0BAD);
    wait_ring(64);
    event_mode = 1;
    clear_config_log();
    pulse_reset(1'b1, 1'b1, int'($urandom_range(0, 12000)), 40000);
    ring_enable_model  = 1'b1;
    ring_timeout_model = 16'h0100;
    wait (ring_reset === 1'b0 && ring_core_reset === 1'b0);
    wait_ring(64);
    event_mode = 0;
    wait_ring(70);
    check_config("both resets");
    check_quiet_status("both resets status");
    if (config_log.size() != 1 || config_log[0] != reset_config()) begin
      fail($sformatf("both resets: %0d core configuration changes", config_log.size()));
    end

    // SATURATION
    event_mode = 2;
    for (int n = 0; n < 6 || count_model != {6{16'hFFFF}}; n++) begin
      wait_ring(500);
      check_status_age(n % 6);
    end
    event_mode = 0;
    wait_ring(66);
    check_quiet_status("saturated counters");

    if (errors == 0) begin
      $display("PASS tb_llb_regs (request toggle at reset: %0d odd, %0d even; first reads before the reload %0d, after %0d; writes ahead of the reload %0d)",
               odd_toggles, even_toggles, reads_before_copy, reads_after_copy, writes_before_copy);
    end
    else begin
      $fatal(1, "FAIL tb_llb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
