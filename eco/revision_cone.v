// Change of the metal revision mapped by hand onto the spare gate types, two clusters' worth.
module llb_revision_cone (address_n, data_next_n, target_n, target_write_n, in_valid, reset, data_base, data_revision);
  input [7:0] address_n;
  input data_next_n;
  input target_n;
  input target_write_n;
  input in_valid;
  input reset;
  input data_base;
  output data_revision;

  wire address_high;            // address bits 7 and 6 low
  wire address_low_n;           // address bits 5 or 4 high
  wire address_set;             // address bits 3 and 1 high
  wire address_even_n;          // address bits 2 or 0 high
  wire address_match;           // bits 5, 4, 2 and 0 low
  wire address_upper;
  wire read_n;                  // no data flit of a read for this node
  wire read_live;               // data flit of a read for this node, out of reset
  wire read_live_n;
  wire write_or_idle;
  wire revision_read;

  // ADDRESS 0x0A
  AND2x2_ASAP7_75t_L address_high_and (.A(address_n[7]), .B(address_n[6]), .Y(address_high));
  NAND2x1_ASAP7_75t_L address_low_nand (.A(address_n[5]), .B(address_n[4]), .Y(address_low_n));
  NOR2x1_ASAP7_75t_L address_set_nor (.A(address_n[3]), .B(address_n[1]), .Y(address_set));
  OAI21x1_ASAP7_75t_L address_even_oai (.A1(address_n[2]), .A2(1'b0), .B(address_n[0]), .Y(address_even_n));
  NOR2x1_ASAP7_75t_L address_match_nor (.A(address_low_n), .B(address_even_n), .Y(address_match));
  AND2x2_ASAP7_75t_L address_upper_and (.A(address_high), .B(address_set), .Y(address_upper));

  // READ OF THIS NODE
  OR2x2_ASAP7_75t_L read_or (.A(data_next_n), .B(target_n), .Y(read_n));
  AOI21x1_ASAP7_75t_L read_live_aoi (.A1(reset), .A2(1'b1), .B(read_n), .Y(read_live));
  OAI21x1_ASAP7_75t_L read_live_oai (.A1(address_match), .A2(1'b0), .B(read_live), .Y(read_live_n));
  NAND2x1_ASAP7_75t_L write_nand (.A(target_write_n), .B(in_valid), .Y(write_or_idle));
  AOI21x1_ASAP7_75t_L revision_aoi (.A1(write_or_idle), .A2(1'b1), .B(read_live_n), .Y(revision_read));

  // REGISTER INPUT
  AO22x1_ASAP7_75t_L data_ao (.A1(address_upper), .A2(revision_read), .B1(data_base), .B2(1'b1), .Y(data_revision));

endmodule
