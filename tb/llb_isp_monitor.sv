`timescale 1ns/1ps

module llb_isp_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        isp_valid,
  output logic        isp_ready,
  input  logic [63:0] isp_data,
  input  logic [7:0]  isp_keep,
  input  logic        isp_last,
  input  logic        isp_tc,
  input  logic        isp_error
);
  import llb_ref_pkg::*;
  import llb_scoreboard_pkg::*;

  llb_stream stream;
  llb_random random = new(1);

  // KNOBS
  int ready_percent = 100;                // 100 always ready, 0 held low
  bit checks_on;

  // STATE
  byte unsigned assembly[$];
  bit           open;
  bit           open_tc;
  bit           previous_edge_in_reset;
  int           reset_edges;
  bit           zero_until_word;          // every output 0 after a core reset until a word is offered
  bit           offered[logic [74:0]];    // words offered since the last core reset
  bit           stale_reported;
  bit           waiting;
  logic [74:0]  waiting_word;
  int           errors_seen[2];
  realtime      last_move_time;

  // The count changes after the edge, so the checks on that edge read the
  // count of the outputs that they sample.
  realtime reset_fall_time = 0.0;

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge rst_n)
    reset_fall_time = -1.0;

  always @(posedge clk)
    reset_edges <= reset_edges_after(reset_edges, rst_n, reset_fall_time, $realtime);

  initial
    isp_ready = 0;

  function automatic void seed(int unsigned value);
    random = new(value ^ 32'h15B0_0001);
  endfunction

  function automatic void take_word();
    if (isp_error) begin
      if (!isp_last || isp_keep != 8'h00)
        fail($sformatf("isp_error with isp_last %b and isp_keep %02x", isp_last, isp_keep));
      errors_seen[isp_tc]++;
      stream.deliver(isp_tc, assembly, 1);
      assembly.delete();
      open = 0;
      return;
    end
    if (!isp_last && isp_keep != 8'hFF)
      fail($sformatf("isp_keep %02x on a word that is not last", isp_keep));
    if (isp_last && !keep_is_contiguous(isp_keep))
      fail($sformatf("isp_keep %02x on a last word is not contiguous from bit 0", isp_keep));
    if (open && isp_tc != open_tc)
      fail($sformatf("isp_tc changed from %0d to %0d inside a packet", open_tc, isp_tc));
    for (int b = 0; b < 8; b++) begin
      if (isp_keep[b])
        assembly.push_back(isp_data[8*b +: 8]);
    end
    last_move_time = $realtime;
    if (isp_last) begin
      stream.deliver(isp_tc, assembly, 0);
      assembly.delete();
      open = 0;
    end else begin
      open    = 1;
      open_tc = isp_tc;
    end
  endfunction

  // The outputs sampled here were registered on the last edge, which is in
  // the reset once it is the fourth after the pin fell.
  always @(posedge clk) begin
    if (reset_edges >= RESET_EDGES)
      zero_until_word = 1;
    if (checks_on) begin
      if ($isunknown(isp_valid))
        fail("isp_valid is unknown");
      else if (isp_valid && $isunknown({isp_keep, isp_last, isp_tc, isp_error, isp_data}))
        fail("isp_* unknown while isp_valid is 1");
      if (reset_edges >= RESET_EDGES && isp_valid)
        fail("isp_valid is 1 during a core reset");
      if (zero_until_word && isp_valid !== 1'b1
          && {isp_data, isp_keep, isp_last, isp_tc, isp_error} !== '0) begin
        fail("isp_* not 0 after a core reset before a word is offered");
        zero_until_word = 0;
      end
    end
    if (reset_edges < RESET_EDGES && isp_valid === 1'b1)
      zero_until_word = 0;

    // Idle outputs may hold an earlier word, but never one from before the
    // last core reset, because the reset clears the receive buffers.
    if (reset_edges >= RESET_EDGES) begin
      offered.delete();
      stale_reported = 0;
    end
    else if (isp_valid === 1'b1 && !$isunknown({isp_data, isp_keep, isp_last, isp_tc, isp_error}))
      offered[{isp_data, isp_keep, isp_last, isp_tc, isp_error}] = 1;
    else if (checks_on && isp_valid === 1'b0 && !stale_reported
             && !$isunknown({isp_data, isp_keep, isp_last, isp_tc, isp_error})
             && {isp_data, isp_keep, isp_last, isp_tc, isp_error} != '0
             && !offered.exists({isp_data, isp_keep, isp_last, isp_tc, isp_error})) begin
      fail($sformatf("isp_* idle with data %016x, which was not offered since the last core reset", isp_data));
      stale_reported = 1;
    end

    // A word shown before the reset still moves on the first edge of it.
    // Words shown on the next edges, before the outputs reach their reset
    // values, belong to the packet that the reset cuts and are dropped.
    if (!previous_edge_in_reset) begin
      if (waiting && isp_valid !== 1'b1)
        fail("isp_valid fell before the word moved");
      else if (waiting && {isp_data, isp_keep, isp_last, isp_tc, isp_error} !== waiting_word)
        fail("isp word changed before it moved");
      waiting = 0;
      if (isp_valid === 1'b1) begin
        if (isp_ready)
          take_word();
        else begin
          waiting      = 1;
          waiting_word = {isp_data, isp_keep, isp_last, isp_tc, isp_error};
        end
      end
    end else
      waiting = 0;
    if (!rst_n && (open || assembly.size() > 0)) begin
      stream.deliver(open_tc, assembly, 1);
      assembly.delete();
      open = 0;
    end
    previous_edge_in_reset = !rst_n;
    isp_ready <= ready_percent >= 100 ? 1'b1 : random.chance(ready_percent);
  end

endmodule
