`timescale 1ns/1ps

module llb_cam_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cam_valid,
  input  logic        cam_ready,
  output logic [63:0] cam_data,
  output logic [7:0]  cam_keep,
  output logic        cam_last,
  output logic        cam_tc
);
  import llb_ref_pkg::*;
  import llb_scoreboard_pkg::*;

  llb_stream stream;
  llb_random random = new(1);

  // KNOBS
  bit          enable[2];
  int          size_min[2]   = '{64, 64};
  int          size_max[2]   = '{1024, 1024};
  int          budget[2]     = '{-1, -1}; // packets left, -1 for no limit
  int          valid_percent = 100;       // chance of offering a word in a cycle
  bit          junk;                      // random values in fields that are not read
  bit          pause;                     // stop at the next packet boundary
  bit          checks_on;
  int unsigned source_tag = 32'hC3;

  // STATE
  llb_packet   packet;
  int          word_index;
  int          next_id;
  int          reset_edges;
  longint      words_moved;

  // The count changes after the edge, so the checks on that edge read the
  // count of the outputs that they sample.
  realtime reset_fall_time = 0.0;

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge rst_n)
    reset_fall_time = -1.0;

  always @(posedge clk)
    reset_edges <= reset_edges_after(reset_edges, rst_n, reset_fall_time, $realtime);

  initial begin
    cam_valid = 0;
    cam_data  = '0;
    cam_keep  = '0;
    cam_last  = 0;
    cam_tc    = 0;
  end

  function automatic void seed(int unsigned value);
    random = new(value ^ 32'h00C0_FFEE);
  endfunction

  function automatic bit idle();
    return packet == null;
  endfunction

  function automatic void new_packet();
    int choices[$];
    int c;
    for (int k = 0; k < 2; k++)
      if (enable[k] && budget[k] != 0)
        choices.push_back(k);
    if (choices.size() == 0 || pause)
      return;
    c = choices[random.range(0, choices.size() - 1)];
    packet = new(next_id, c, random.range(size_min[c], size_max[c]), source_tag);
    next_id++;
    word_index = 0;
    if (budget[c] > 0)
      budget[c]--;
  endfunction

  // WORD BUILD
  function automatic void present();
    int          first;
    int          count;
    logic [63:0] data;
    logic [7:0]  keep;
    bit          last;
    first = 8 * word_index;
    count = packet.bytes.size() - first;
    last  = count <= 8;
    if (count > 8)
      count = 8;
    data = junk ? {random.next(), random.next()} : '0;
    for (int b = 0; b < count; b++)
      data[8*b +: 8] = packet.bytes[first + b];
    if (last) begin
      keep = 8'hFF >> (8 - count);
      if (junk) begin
        keep = keep & {random.next()} | (8'h01 << (count - 1));
        if (count == 8 && random.chance(30))
          keep = 8'h00;
      end
    end else
      keep = junk ? random.next() : 8'hFF;
    cam_data  <= data;
    cam_keep  <= keep;
    cam_last  <= last;
    cam_tc    <= (junk && word_index > 0) ? random.next() : packet.cls;
    cam_valid <= 1;
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown(cam_ready))
        fail("cam_ready is unknown");
      else if (reset_edges >= RESET_EDGES && cam_ready)
        fail("cam_ready is 1 during a core reset");
    end

    if (!rst_n) begin
      // the first word that moves after the reset starts a packet
      if (packet != null && word_index > 0)
        packet = null;
      if (packet == null) begin
        new_packet();
        if (packet != null)
          present();
        else
          cam_valid <= 0;
      end
    end else begin
      if (cam_valid && cam_ready && packet != null) begin
        if (word_index == 0)
          stream.issue(packet);
        words_moved++;
        word_index++;
        if (8 * word_index >= packet.bytes.size())
          packet = null;
      end
      if (packet == null)
        new_packet();
      if (packet != null && (cam_valid && !cam_ready || random.chance(valid_percent))) begin
        if (!(cam_valid && !cam_ready))
          present();
      end else
        cam_valid <= 0;
    end
  end

endmodule
