// Test stand-in for the two-flop synchronizer, in which the last change before an edge may be missed.
module llb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Only the most recent change of d can be close enough to the edge to make
  // the first stage metastable. Each bit of that change settles to its old
  // or its new value at random, and the next edge takes the new value. A
  // one-bit change thus arrives one cycle late or not, while a change of
  // several bits can be taken as a value that d never had.
  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] last_value;
  logic [WIDTH-1:0] before_change;
  bit               changed = 1'b0;

  // Each instance draws from its own generator, seeded from its path, since
  // a simulator may give every instance of a module the same random stream.
  int unsigned random_state;

  initial begin
    string path;
    path         = $sformatf("%m");
    random_state = $urandom | 1;
    for (int i = 0; i < path.len(); i++) begin
      random_state = random_state * 31 + int'(path[i]);
    end
  end

  function automatic bit coin();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7];
  endfunction

  always @(d) begin
    before_change = last_value;
    last_value    = d;
    changed       = 1'b1;
  end

  always @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (changed && coin()) begin
        capture[b] <= before_change[b];
      end
      else begin
        capture[b] <= d[b];
      end
    end
    changed = 1'b0;
    q <= capture;
  end

endmodule
