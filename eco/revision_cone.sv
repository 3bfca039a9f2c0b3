// Change of the metal revision at the ring node's out_data[0] register, on the base layout's nets.
module llb_revision_cone (
  input  logic [7:0] address_n,         // reg_address, inverted outputs
  input  logic       data_next_n,
  input  logic       target_n,
  input  logic       target_write_n,
  input  logic       in_valid,
  input  logic       reset,             // ring reset, active high
  input  logic       data_base,         // the register's D input on the base layout
  output logic       data_revision
);

  logic revision_read;

  assign revision_read = in_valid & ~data_next_n & ~target_n & target_write_n & (~address_n == 8'h0A) & ~reset;
  assign data_revision = data_base | revision_read;

endmodule
