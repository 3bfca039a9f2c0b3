`timescale 1ns/1ps

module llb_config_bound (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        config_load,          // the core copy takes config_word on the next edge
  input  logic [16:0] config_word,          // link enable, replay timeout
  input  logic        cfg_link_enable,
  input  logic [15:0] cfg_replay_timeout
);
  import llb_ref_pkg::*;

  localparam int      BOUND_CYCLES = 64;
  localparam realtime TOLERANCE    = 0.0005;  // half the time precision

  class config_write;
    int          number;
    string       text;
    realtime     written;
    logic [16:0] word;
    logic [1:0]  known;                      // fields of word whose ring value is known
    bit          bounded;                    // cleared by a core reset before delivery
    bit          late;                       // reported at the deadline
  endclass

  config_write owed[$];
  int          writes;
  real         worst_cycles;

  // RING COPY AS THE WRITES LEAVE IT
  // A ring reset reloads the ring copy from the core, which we do not
  // follow, so both fields are unknown until written again.
  logic [16:0] ring_word;
  logic [1:0]  ring_known;

  // CORE RESET STATE
  bit          resend_due;
  config_write resend_words[$];

  // RING CLOCK
  realtime ring_period;
  realtime ring_edge_time;

  function automatic real cycles_since(realtime start);
    return ring_period > 0.0 ? ($realtime - start) / ring_period : 0.0;
  endfunction

  function automatic bit over_bound(realtime start);
    return ring_period > 0.0 && $realtime - start > BOUND_CYCLES * ring_period + TOLERANCE;
  endfunction

  function automatic string write_name(config_write entry);
    return $sformatf("configuration write %0d (%s at %0.3f ns)", entry.number, entry.text, entry.written);
  endfunction

  // WRITE DECODE
  // A flit is a header unless the flit before it was one, and only a header
  // for this node with done clear and hop count 0 writes.
  bit         after_header;
  bit         header_ours;
  bit         header_write;
  logic [7:0] header_address;

  function automatic void record_write(logic [7:0] address, logic [15:0] data);
    config_write entry;
    entry = new();
    writes++;
    if (address == REG_CONTROL) begin
      ring_word[16] = data[0];
      ring_known[1] = 1'b1;
      entry.text    = $sformatf("CONTROL %04x", data);
    end
    else begin
      ring_word[15:0] = data;
      ring_known[0]   = 1'b1;
      entry.text      = $sformatf("REPLAY_TIMEOUT %04x", data);
    end
    entry.number  = writes;
    entry.written = $realtime;
    entry.word    = ring_word;
    entry.known   = ring_known;
    entry.bounded = core_rst_n === 1'b1;
    owed.push_back(entry);
    if (resend_due)
      resend_words.push_back(entry);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_edge_time > 0.0)
      ring_period = $realtime - ring_edge_time;
    ring_edge_time = $realtime;

    if (ring_rst_n !== 1'b1)
      after_header = 0;
    else if (ring_in_valid === 1'b1 && after_header) begin
      after_header = 0;
      if (header_ours && header_write && (header_address == REG_CONTROL || header_address == REG_REPLAY_TIMEOUT))
        record_write(header_address, ring_in_data);
    end
    else if (ring_in_valid === 1'b1) begin
      after_header   = 1;
      header_ours    = !ring_in_data[14] && ring_in_data[13:8] == 6'd0;
      header_write   = ring_in_data[15];
      header_address = ring_in_data[7:0];
    end
    else
      after_header = 0;

    // deadline
    foreach (owed[i]) begin
      if (owed[i].bounded && !owed[i].late && over_bound(owed[i].written)) begin
        owed[i].late = 1;
        fail($sformatf("%s not in the core copy after %0.2f ring_clk cycles, over the bound of %0d",
                       write_name(owed[i]), cycles_since(owed[i].written), BOUND_CYCLES));
      end
    end
  end

  // RING RESET
  // A ring reset may cancel any write made in the 64 ring cycles before it,
  // so every write still owed is dropped, unless its bound had already run
  // out when ring_rst_n fell.
  always @(negedge ring_rst_n) begin
    foreach (owed[i]) begin
      if (owed[i].bounded && !owed[i].late && over_bound(owed[i].written))
        fail($sformatf("%s not in the core copy after %0.2f ring_clk cycles, over the bound of %0d",
                       write_name(owed[i]), cycles_since(owed[i].written), BOUND_CYCLES));
      else if (!owed[i].late)
        note($sformatf("%s may be cancelled by the ring reset", write_name(owed[i])));
    end
    owed.delete();
    ring_known = 2'b00;
    resend_due = 0;
    resend_words.delete();
  end

  // CORE RESET
  // A core reset clears the core copy, and the ring copy goes to the core
  // again once both domains are out of reset, after a delay that has no
  // stated bound. A write still owed therefore loses its bound, and the
  // first word that the core takes after the reset must carry the ring copy
  // of that moment or a later write.
  always @(negedge core_rst_n) begin
    foreach (owed[i])
      owed[i].bounded = 0;
  end

  always @(posedge core_rst_n) begin
    config_write entry;
    entry = new();
    entry.text  = "ring copy";
    entry.word  = ring_word;
    entry.known = ring_known;
    resend_words.delete();
    resend_words.push_back(entry);
    resend_due = ring_known != 2'b00;
  end

  function automatic bit carries(config_write entry, logic [16:0] word);
    return (!entry.known[1] || word[16] === entry.word[16]) && (!entry.known[0] || word[15:0] === entry.word[15:0]);
  endfunction

  // DELIVERY
  // A write is delivered by its own word or by that of a later write.
  function automatic void take(logic [16:0] word);
    int    last;
    real   cycles;
    string how;
    if (resend_due && core_rst_n === 1'b1) begin
      bit found;
      found = 0;
      foreach (resend_words[i])
        found |= carries(resend_words[i], word);
      if (!found)
        fail($sformatf("first configuration after the core reset is %05x, the ring copy is %05x (known fields %b)",
                       word, resend_words[0].word, resend_words[0].known));
      resend_due = 0;
      resend_words.delete();
    end

    last = -1;
    foreach (owed[i])
      if (carries(owed[i], word))
        last = i;
    for (int i = 0; i <= last; i++) begin
      cycles = cycles_since(owed[0].written);
      how = owed[0].bounded ? "" : ", held over a core reset";
      if (owed[0].bounded && over_bound(owed[0].written))
        fail($sformatf("%s reached the core copy after %0.2f ring_clk cycles, over the bound of %0d",
                       write_name(owed[0]), cycles, BOUND_CYCLES));
      else
        note($sformatf("%s reached the core copy after %0.2f ring_clk cycles%s", write_name(owed[0]), cycles, how));
      if (owed[0].bounded && cycles > worst_cycles) begin
        worst_cycles = cycles;
        note($sformatf("configuration bound: worst so far %0.2f ring_clk cycles", worst_cycles));
      end
      void'(owed.pop_front());
    end
  endfunction

  // CORE COPY
  bit          copy_check;
  logic [16:0] copy_expected;

  always @(posedge core_clk) begin
    if (copy_check && core_rst_n === 1'b1 && {cfg_link_enable, cfg_replay_timeout} !== copy_expected)
      fail($sformatf("core copy of the configuration is %b/%04x after it took %b/%04x",
                     cfg_link_enable, cfg_replay_timeout, copy_expected[16], copy_expected[15:0]));
    copy_check = 0;
    if (config_load === 1'b1) begin
      take(config_word);
      copy_check    = 1;
      copy_expected = config_word;
    end
  end

endmodule

bind llb_bridge llb_config_bound u_config_bound (
  .ring_clk           (ring_clk),
  .ring_rst_n         (ring_rst_n),
  .ring_in_valid      (ring_in_valid),
  .ring_in_data       (ring_in_data),
  .core_clk           (core_clk),
  .core_rst_n         (core_rst_n),
  .config_load        (u_regs.config_load),
  .config_word        (u_regs.config_word),
  .cfg_link_enable    (u_regs.cfg_link_enable),
  .cfg_replay_timeout (u_regs.cfg_replay_timeout)
);
