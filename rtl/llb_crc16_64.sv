// CRC-16/CCITT over the first bytes of a 64-bit word, combinational.
module llb_crc16_64 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  input  logic [3:0]  count,     // bytes taken from byte 0, 0 to 8
  output logic [15:0] crc_out
);

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
    logic [15:0] next;
    next = crc ^ {value, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
    end
    return next;
  endfunction

  // BYTE CHAIN
  logic [8:0][15:0] partial;     // CRC after the first n bytes

  assign partial[0] = crc_in;

  for (genvar n = 0; n < 8; n++) begin : g_byte
    assign partial[n+1] = crc_byte(partial[n], data[8*n +: 8]);
  end

  // COUNT SELECT
  // Counts above 8 take all eight bytes.
  assign crc_out = count[3] ? partial[8] : partial[count[2:0]];

endmodule
