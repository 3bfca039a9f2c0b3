// Clock crossing for a held word, by request and acknowledge toggles.
module llb_toggle_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_reset,      // either domain in reset, seen in src_clk
  input  logic             src_send,       // take src_data, only while src_ready
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,      // no transfer outstanding

  input  logic             dst_clk,
  input  logic             dst_reset,      // either domain in reset, seen in dst_clk
  output logic             dst_load,       // dst_data is new and stable this cycle
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE SIDE
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  llb_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign src_ready = (request == acknowledge_seen);

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
      held    <= '0;
    end
    else if (src_send) begin
      request <= ~request;
      held    <= src_data;
    end
  end

  // DESTINATION SIDE
  // The held word changes only with the request toggle, and the destination
  // takes it two synchronizer stages after that toggle, so every bit has
  // settled. The word's wires need a delay bound below two dst_clk periods.
  logic request_seen;

  llb_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign dst_load = (request_seen ^ acknowledge) & ~dst_reset;
  assign dst_data = held;

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_seen;
    end
  end

endmodule
