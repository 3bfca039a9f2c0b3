// ISP packet port: reads stored frames of one class per packet and sends them with valid/ready.
module llb_isp_out (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // receive buffers
  input  logic [1:0]       avail,
  output logic [1:0]       rd_req,
  input  logic [1:0][63:0] rd_data,

  // ISP port
  output logic             isp_valid,
  input  logic             isp_ready,
  output logic [63:0]      isp_data,
  output logic [7:0]       isp_keep,
  output logic             isp_last,
  output logic             isp_tc,
  output logic             isp_error
);

  localparam logic [1:0] PHASE_PICK    = 2'd0;   // between packets
  localparam logic [1:0] PHASE_NEXT    = 2'd1;   // between frames of a packet
  localparam logic [1:0] PHASE_WAIT    = 2'd2;   // descriptor read in flight
  localparam logic [1:0] PHASE_PAYLOAD = 2'd3;

  localparam int WORD_BITS = 75;                 // {error, tc, last, keep, data}

  // READ ISSUE
  // Reads are issued only from registered state. A read reserves a prefetch
  // slot, which a descriptor gives back when it arrives unless it is an
  // abort entry.
  logic [1:0] phase;
  logic       current_class;
  logic       last_class;
  logic [5:0] remaining;
  logic [7:0] last_keep;
  logic       frame_eop;
  logic [2:0] slots;
  logic       slots_free;
  logic       pick_class;
  logic       issue;
  logic       issue_descriptor;
  logic       issue_class;
  logic       issue_final;

  assign slots_free = (slots != 3'd4);
  assign pick_class = avail[~last_class] ? ~last_class : last_class;

  always_comb begin
    issue_descriptor = 1'b0;
    issue            = 1'b0;
    issue_class      = current_class;
    case (phase)
      PHASE_PICK: begin
        issue_descriptor = slots_free & (|avail);
        issue            = issue_descriptor;
        issue_class      = pick_class;
      end
      PHASE_NEXT: begin
        issue_descriptor = slots_free & avail[current_class];
        issue            = issue_descriptor;
      end
      PHASE_PAYLOAD: begin
        issue = slots_free;
      end
      default: begin
      end
    endcase
  end

  assign rd_req[0]   = issue & ~issue_class;
  assign rd_req[1]   = issue & issue_class;
  assign issue_final = (remaining == 6'd1);

  // Tags travel with each read for the two cycles until its data arrives.
  logic       tag1_valid;
  logic       tag1_descriptor;
  logic       tag1_class;
  logic       tag1_last;
  logic [7:0] tag1_keep;
  logic       tag2_valid;
  logic       tag2_descriptor;
  logic       tag2_class;
  logic       tag2_last;
  logic [7:0] tag2_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_valid      <= 1'b0;
      tag1_descriptor <= 1'b0;
      tag1_class      <= 1'b0;
      tag1_last       <= 1'b0;
      tag1_keep       <= '0;
      tag2_valid      <= 1'b0;
      tag2_descriptor <= 1'b0;
      tag2_class      <= 1'b0;
      tag2_last       <= 1'b0;
      tag2_keep       <= '0;
    end
    else begin
      tag1_valid      <= issue;
      tag1_descriptor <= issue_descriptor;
      tag1_class      <= issue_class;
      tag1_last       <= issue_final & frame_eop;
      tag1_keep       <= issue_final ? last_keep : 8'hFF;
      tag2_valid      <= tag1_valid;
      tag2_descriptor <= tag1_descriptor;
      tag2_class      <= tag1_class;
      tag2_last       <= tag1_last;
      tag2_keep       <= tag1_keep;
    end
  end

  // DESCRIPTOR DECODE
  logic [63:0] arrived_data;
  logic        descriptor_arrived;
  logic        arrived_abort;
  logic [8:0]  arrived_bytes;
  logic [5:0]  arrived_words;
  logic [7:0]  arrived_keep;

  assign arrived_data       = rd_data[tag2_class];
  assign descriptor_arrived = tag2_valid & tag2_descriptor;
  assign arrived_abort      = arrived_data[11];
  assign arrived_bytes      = arrived_data[8:0];
  assign arrived_words      = arrived_bytes[8:3] + {5'd0, |arrived_bytes[2:0]};
  assign arrived_keep       = 8'hFF >> (4'd8 - {1'b0, arrived_bytes[2:0]});

  always_ff @(posedge clk) begin
    if (reset) begin
      phase         <= PHASE_PICK;
      current_class <= 1'b0;
      last_class    <= 1'b1;
      remaining     <= '0;
      last_keep     <= '0;
      frame_eop     <= 1'b0;
    end
    else begin
      case (phase)
        PHASE_PICK: begin
          if (issue) begin
            phase         <= PHASE_WAIT;
            current_class <= pick_class;
            last_class    <= pick_class;
          end
        end
        PHASE_NEXT: begin
          if (issue) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (descriptor_arrived) begin
            if (arrived_abort) begin
              phase <= PHASE_PICK;
            end
            else begin
              phase     <= PHASE_PAYLOAD;
              remaining <= arrived_words;
              last_keep <= (arrived_bytes[2:0] == 3'd0) ? 8'hFF : arrived_keep;
              frame_eop <= arrived_data[10];
            end
          end
        end
        default: begin
          if (issue) begin
            remaining <= remaining - 6'd1;
            if (issue_final) begin
              phase <= frame_eop ? PHASE_PICK : PHASE_NEXT;
            end
          end
        end
      endcase
    end
  end

  // PREFETCH FIFO
  logic [3:0][WORD_BITS-1:0] fifo_entry;
  logic [1:0]                fifo_head;
  logic [1:0]                fifo_tail;
  logic [2:0]                fifo_count;
  logic                      push;
  logic                      pop;
  logic                      release_slot;
  logic [WORD_BITS-1:0]      push_word;
  logic [3:0]                fifo_clk;
  logic                      skid_valid;

  assign push         = tag2_valid & (~tag2_descriptor | arrived_abort);
  assign release_slot = descriptor_arrived & ~arrived_abort;
  assign pop          = (fifo_count != 3'd0) & ~skid_valid;

  // An abort entry leaves as one word with last and error set and no bytes.
  assign push_word = tag2_descriptor ? {1'b1, tag2_class, 1'b1, 8'h00, 64'd0}
                                     : {1'b0, tag2_class, tag2_last, tag2_keep, arrived_data};

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    llb_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      ((push & (fifo_tail == 2'(i))) | reset),
      .test_enable (scan_en),
      .gclk        (fifo_clk[i])
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge fifo_clk[i]) begin
      if (reset) begin
        stored <= '0;
      end
      else begin
        stored <= push_word;
      end
    end

    assign fifo_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
      slots      <= '0;
    end
    else begin
      fifo_tail  <= fifo_tail + {1'b0, push};
      fifo_head  <= fifo_head + {1'b0, pop};
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
      slots      <= slots + {2'b00, issue} - {2'b00, pop} - {2'b00, release_slot};
    end
  end

  // OUTPUT AND SKID REGISTERS
  // isp_ready reaches only these two registers, through their valid flags
  // and the output register's clock gate, never the FIFO or the reads. A
  // word popped while the output is full and not taken goes to the skid.
  logic                 output_valid;
  logic [WORD_BITS-1:0] output_word;
  logic [WORD_BITS-1:0] skid_word;
  logic                 output_clk;
  logic                 skid_clk;
  logic                 output_load;
  logic                 skid_load;

  assign output_load = ~output_valid | isp_ready;
  assign skid_load   = pop & output_valid;

  llb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  llb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      output_word <= '0;
    end
    else begin
      output_word <= skid_valid ? skid_word : fifo_entry[fifo_head];
    end
  end

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_word <= '0;
    end
    else begin
      skid_word <= fifo_entry[fifo_head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end
    else begin
      if (output_load) begin
        output_valid <= skid_valid | pop;
      end
      if (skid_valid) begin
        skid_valid <= ~isp_ready;
      end
      else begin
        skid_valid <= skid_load & ~isp_ready;
      end
    end
  end

  assign isp_valid = output_valid;
  assign {isp_error, isp_tc, isp_last, isp_keep, isp_data} = output_word;

endmodule
