`timescale 1ns/1ps

module llb_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);
  import llb_ref_pkg::*;

  // Flits change this long after a clock edge, never on it.
  localparam realtime DRIVE_DELAY = 0.1;

  // KNOBS
  bit checks_on;
  bit tolerant;                           // flits may be lost just after a ring reset

  // STATE
  logic in_valid_sampled;
  bit   previous_edge_in_reset;
  int   reset_edges;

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
    ring_in_valid = 0;
    ring_in_data  = '0;
  end

  // Every flit leaves one cycle after it enters.
  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (reset_edges >= RESET_EDGES && ring_out_valid)
        fail("ring_out_valid is 1 during a ring reset");
      else if (rst_n && !previous_edge_in_reset && !tolerant && ring_out_valid !== in_valid_sampled)
        fail($sformatf("ring_out_valid is %b one cycle after ring_in_valid %b", ring_out_valid, in_valid_sampled));
      else if (ring_out_valid && $isunknown(ring_out_data))
        fail("ring_out_data unknown while valid");
    end
    in_valid_sampled       = ring_in_valid;
    previous_edge_in_reset = !rst_n;
  end

  // One transaction; the outputs are what came back in the two cycles after.
  task automatic transfer(input logic [15:0] header, input logic [15:0] data,
                          output logic header_valid, output logic [15:0] header_out,
                          output logic data_valid, output logic [15:0] data_out,
                          input bit at_edge = 0);
    if (!at_edge)
      @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1;
    ring_in_data  = header;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_data  = data;
    @(posedge clk);
    header_valid = ring_out_valid;
    header_out   = ring_out_data;
    #(DRIVE_DELAY);
    ring_in_valid = 0;
    ring_in_data  = 16'h0000;
    @(posedge clk);
    data_valid = ring_out_valid;
    data_out   = ring_out_data;
  endtask

  // Flits for other nodes in every cycle, each header marked done so that
  // it passes unchanged.
  task automatic pass_flits(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1;
      ring_in_data  = i % 2 == 0 ? 16'h4000 | i[7:0] : 16'hA500 | i[7:0];
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 0;
    ring_in_data  = 16'h0000;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_data);
    logic [15:0] header;
    logic        header_valid;
    logic [15:0] header_out;
    logic        data_valid;
    header = {write, 1'b0, 6'd0, address};
    transfer(header, data, header_valid, header_out, data_valid, read_data);
    if (header_valid !== 1'b1 || header_out !== (header | 16'h4000))
      fail($sformatf("ring %s of %02x: header came back as %b/%04x, expected %04x",
                     write ? "write" : "read", address, header_valid, header_out, header | 16'h4000));
    if (data_valid !== 1'b1)
      fail($sformatf("ring %s of %02x: no data flit came back", write ? "write" : "read", address));
    else if (write && read_data !== data)
      fail($sformatf("ring write of %02x: data flit came back as %04x, sent %04x", address, read_data, data));
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    access(0, address, 16'h0000, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] want, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] got;
    read(address, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("register %02x reads %04x, expected %04x (mask %04x)", address, got, want, mask));
  endtask

endmodule
