// Unit test of the word-wide CRC-16 against the check value and a bit-serial model.
module tb_llb_crc16_64;

  logic [15:0] crc_in;
  logic [63:0] data;
  logic [3:0]  count;
  logic [15:0] crc_out;
  int          errors;

  llb_crc16_64 dut (
    .crc_in  (crc_in),
    .data    (data),
    .count   (count),
    .crc_out (crc_out)
  );

  function automatic logic [15:0] serial_crc(logic [15:0] crc, logic [63:0] word, int bytes);
    for (int n = 0; n < bytes; n++) begin
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[15] ^ word[8*n + b];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  initial begin
    errors = 0;

    // CHECK VALUE
    // "12345678" then "9", byte 0 in the low bits
    crc_in = 16'hFFFF;
    data   = 64'h3837_3635_3433_3231;
    count  = 4'd8;
    #1;
    crc_in = crc_out;
    data   = 64'h0000_0000_0000_0039;
    count  = 4'd1;
    #1;
    if (crc_out !== 16'h29B1) begin
      $error("check value: got %h, expected 29b1", crc_out);
      errors++;
    end

    // COUNT ZERO
    crc_in = 16'h1234;
    data   = 64'hDEAD_BEEF_0BAD_F00D;
    count  = 4'd0;
    #1;
    if (crc_out !== 16'h1234) begin
      $error("count 0: got %h", crc_out);
      errors++;
    end

    // RANDOM WORDS
    for (int trial = 0; trial < 2000; trial++) begin
      crc_in = 16'($urandom);
      data   = {$urandom, $urandom};
      count  = 4'($urandom_range(0, 8));
      #1;
      if (crc_out !== serial_crc(crc_in, data, int'(count))) begin
        $error("crc_in %h data %h count %0d: got %h, expected %h",
               crc_in, data, count, crc_out, serial_crc(crc_in, data, int'(count)));
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_llb_crc16_64");
    end
    else begin
      $fatal(1, "FAIL tb_llb_crc16_64: %0d errors", errors);
    end
    $finish;
  end

endmodule
