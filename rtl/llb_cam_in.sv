// Camera packet input: port register and a two-entry skid buffer.
module llb_cam_in (
  input  logic        clk,
  input  logic        reset,

  // camera-control fabric
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [63:0] cam_data,
  input  logic [7:0]  cam_keep,
  input  logic        cam_last,
  input  logic        cam_tc,

  // oldest word, taken by the framer
  output logic        out_valid,
  input  logic        out_pop,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic        out_tc
);

  localparam int WordBits = 74;    // tc, last, keep, data

  // PORT REGISTER
  logic                input_valid;
  logic [WordBits-1:0] input_word;
  logic                accept;

  assign accept = cam_valid & cam_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_word  <= '0;
    end
    else begin
      input_valid <= accept;
      if (accept) begin
        input_word <= {cam_tc, cam_last, cam_keep, cam_data};
      end
    end
  end

  // SKID BUFFER
  // Entry 0 is the older. The port register is the youngest word and is
  // read directly while the skid is empty, so a stream passes without a
  // bubble.
  logic [1:0]               skid_count;
  logic [1:0][WordBits-1:0] skid_word;
  logic                     pop_skid;
  logic                     push_skid;
  logic [1:0]               skid_count_next;
  logic                     load_first;
  logic                     load_second;
  logic [WordBits-1:0]      first_next;
  logic [WordBits-1:0]      head_word;

  assign pop_skid  = out_pop & (skid_count != 2'd0);
  assign push_skid = input_valid & ~(out_pop & (skid_count == 2'd0));

  assign skid_count_next = skid_count - {1'b0, pop_skid} + {1'b0, push_skid};

  assign load_first  = pop_skid ? (skid_count == 2'd2) | push_skid
                                : push_skid & (skid_count == 2'd0);
  assign load_second = push_skid & (pop_skid ? skid_count == 2'd2 : skid_count == 2'd1);
  assign first_next  = (pop_skid & (skid_count == 2'd2)) ? skid_word[1] : input_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_word  <= '0;
    end
    else begin
      skid_count <= skid_count_next;
      if (load_first) begin
        skid_word[0] <= first_next;
      end
      if (load_second) begin
        skid_word[1] <= input_word;
      end
    end
  end

  // READY
  // A word accepted in the next cycle reaches the skid one cycle later, so
  // ready stays up only while the skid and port register hold one word at most.
  always_ff @(posedge clk) begin
    if (reset) begin
      cam_ready <= 1'b0;
    end
    else begin
      cam_ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~accept);
    end
  end

  // OUTPUT
  assign out_valid = (skid_count != 2'd0) | input_valid;
  assign head_word = (skid_count != 2'd0) ? skid_word[0] : input_word;

  assign out_data = head_word[63:0];
  assign out_keep = head_word[71:64];
  assign out_last = head_word[72];
  assign out_tc   = head_word[73];

endmodule
