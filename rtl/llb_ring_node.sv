// Register ring node: forwards every flit and serves the transactions addressed to it.
module llb_ring_node (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  output logic        reg_write,        // store reg_write_data at reg_address
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data     // register at reg_address, combinational
);

  // FLIT DECODE
  // A flit is a header unless the flit in the cycle before was a header, in
  // which case it is that header's data flit.
  logic       data_next;                // last cycle carried a header
  logic       header;
  logic       data;
  logic       header_done;
  logic [5:0] header_hops;
  logic       header_local;

  assign header       = in_valid & ~data_next;
  assign data         = in_valid & data_next;
  assign header_done  = in_data[14];
  assign header_hops  = in_data[13:8];
  assign header_local = ~header_done & (header_hops == 6'd0);

  // TRANSACTION STATE
  logic target;                         // the header before this cycle was for this node
  logic target_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_next    <= 1'b0;
      target       <= 1'b0;
      target_write <= 1'b0;
      reg_address  <= 8'd0;
    end
    else begin
      data_next <= header;
      target    <= header & header_local;
      if (header) begin
        target_write <= in_data[15];
        reg_address  <= in_data[7:0];
      end
    end
  end

  // REGISTER ACCESS
  assign reg_write      = data & target & target_write;
  assign reg_write_data = in_data;

  // OUTGOING FLIT
  logic [15:0] next_data;

  always_comb begin
    next_data = in_data;
    if (header & header_local) begin
      next_data[14] = 1'b1;
    end
    else if (header & ~header_done) begin
      next_data[13:8] = header_hops - 6'd1;
    end
    else if (data & target & ~target_write) begin
      next_data = reg_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data  <= 16'd0;
    end
    else begin
      out_valid <= in_valid;
      out_data  <= next_data;
    end
  end

endmodule
