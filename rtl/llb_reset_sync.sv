// Reset synchronizer: asynchronous assertion, release on the domain's own clock.
module llb_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous, active low
  input  logic test_mode,
  output logic reset         // active high, synchronous to clk
);

  // RELEASE CHAIN
  // These are the only flops in the design with an asynchronous clear.
  logic [2:0] release_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 3'b000;
    end
    else begin
      release_chain <= {release_chain[1:0], 1'b1};
    end
  end

  // TEST BYPASS
  // In test mode the pin drives the output stages directly, so the tester
  // controls reset while the chain is not clocked as in functional mode.
  logic released;

  assign released = test_mode ? rst_n : release_chain[2];

  // OUTPUT STAGES
  // No reset here, because these two flops carry the reset itself.
  logic [1:0] output_stage;

  always_ff @(posedge clk) begin
    output_stage <= {output_stage[0], released};
  end

  assign reset = ~output_stage[1];

endmodule
