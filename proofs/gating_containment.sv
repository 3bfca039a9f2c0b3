// Each access enable of a gated macro contained in its clock enable, bound into every wrapper instance.
module gating_containment (
  input logic wr_en,
  input logic wr_clock_en,
  input logic rd_en,
  input logic rd_clock_en
);

  always_comb begin
    write_contained: assert (~wr_en | wr_clock_en);
    read_contained: assert (~rd_en | rd_clock_en);
  end

endmodule

bind llb_sram_128x64 gating_containment u_containment (.*);
