--- a/rtl/llb_bridge.sv
+++ b/rtl/llb_bridge.sv
@@ -173,6 +173,7 @@
   logic [127:0] tx_row_data;
   logic [15:0]  tx_row_ctrl;
   logic [1:0]   tx_row_fill;
+  logic [3:0]   tx_fifo_backlog;
   logic         cfg_link_enable;
   logic [15:0]  cfg_replay_timeout;
   logic [1:0]   link_state;
@@ -211,7 +212,8 @@
     .row_ready        (tx_row_ready),
     .row_data         (tx_row_data),
     .row_ctrl         (tx_row_ctrl),
-    .row_fill         (tx_row_fill)
+    .row_fill         (tx_row_fill),
+    .lane_backlog     (tx_fifo_backlog)
   );
 
   // TRANSMIT LANES
@@ -242,6 +244,7 @@
       .wr_en     (tx_fifo_write[lane]),
       .wr_word   (tx_fifo_word[lane]),
       .wr_full   (tx_fifo_full[lane]),
+      .wr_backlog (tx_fifo_backlog[lane]),
       .rd_clk    (phy_clk),
       .rd_reset  (phy_lane_reset),
       .rd_en     (tx_lane_pop),
--- a/rtl/llb_tx_lane_fifo.sv
+++ b/rtl/llb_tx_lane_fifo.sv
@@ -5,6 +5,7 @@
   input  logic        wr_en,
   input  logic [35:0] wr_word,
   output logic        wr_full,             // registered, set during reset
+  output logic        wr_backlog,          // registered, set during reset
 
   input  logic        rd_clk,
   input  logic        rd_reset,
@@ -21,6 +22,10 @@
     return value ^ (value >> 1);
   endfunction
 
+  function automatic logic [3:0] from_gray(logic [3:0] value);
+    return value ^ (value >> 1) ^ (value >> 2) ^ (value >> 3);
+  endfunction
+
   // WRITE SIDE
   logic [3:0] write_count;
   logic [3:0] write_gray;
@@ -59,6 +64,26 @@
     end
   end
 
+  // BACKLOG
+  // Set while five or more words are written and not yet seen read. Five
+  // words outlast the loop through both synchronizers (about three lane
+  // words) and leave three entries free. The flag is taken from registers
+  // only, a cycle late, which the four cycles between two filler rows cover.
+  localparam logic [3:0] BacklogWords = 4'd5;
+
+  logic [3:0] unread;
+
+  assign unread = write_count - from_gray(read_gray_seen);
+
+  always_ff @(posedge wr_clk) begin
+    if (wr_reset) begin
+      wr_backlog <= 1'b1;
+    end
+    else begin
+      wr_backlog <= unread >= BacklogWords;
+    end
+  end
+
   // ENTRIES
   logic [35:0] entry_word [8];
 
--- a/rtl/llb_tx_mux.sv
+++ b/rtl/llb_tx_mux.sv
@@ -36,7 +36,8 @@
   input  logic                    row_ready,
   output logic [127:0]            row_data,
   output logic [15:0]             row_ctrl,
-  output logic [1:0]              row_fill
+  output logic [1:0]              row_fill,
+  input  logic [3:0]              lane_backlog     // registered, per lane FIFO
 );
 
   localparam logic [1:0] StateDown = 2'd0;
@@ -293,6 +294,7 @@
   logic       marker_due;
   logic [1:0] idle_count;            // cycles since the last row, to three
   logic       idle_ok;
+  logic       filler_room;
   logic       out_free;
   logic       load_frame;
   logic       load_marker;
@@ -302,15 +304,20 @@
 
   assign out_free = ~row_valid | row_ready;
 
-  // A filler row goes only when no row has gone for three cycles. The lanes
-  // then drain faster than fillers arrive, so the lane FIFOs stay nearly empty
-  // while idle and a replayed frame is not queued behind filler.
+  // A filler row goes only when no row has gone for three cycles. At 0.909 ns
+  // the lanes drain faster than fillers arrive, so the lane FIFOs stay nearly
+  // empty while idle and a replayed frame is not queued behind filler.
   assign idle_ok = (idle_count == 2'd3) & ~issue_active & (outstanding == '0);
 
+  // Below a 0.858 ns core period a filler every four cycles outruns the lanes
+  // and would fill the lane FIFOs. Fillers are therefore held while a lane
+  // FIFO has a backlog, which keeps room for the first row of a replay.
+  assign filler_room = ~|lane_backlog;
+
   assign load_marker     = out_free & ~in_frame & marker_due;
   assign load_control    = out_free & ~in_frame & ~marker_due & ctl_pending;
   assign load_frame      = out_free & head_valid & (in_frame | (~marker_due & ~ctl_pending));
-  assign load_filler     = out_free & ~in_frame & ~marker_due & ~ctl_pending & ~head_valid & idle_ok;
+  assign load_filler     = out_free & ~in_frame & ~marker_due & ~ctl_pending & ~head_valid & idle_ok & filler_room;
   assign trailer_control = load_frame & head.last & head.half & ctl_pending;
 
   assign row_pop   = load_frame;
--- a/rtl/llb_tx_path.sv
+++ b/rtl/llb_tx_path.sv
@@ -38,7 +38,8 @@
   input  logic             row_ready,
   output logic [127:0]     row_data,
   output logic [15:0]      row_ctrl,
-  output logic [1:0]       row_fill
+  output logic [1:0]       row_fill,
+  input  logic [3:0]       lane_backlog
 );
 
   // CAMERA INPUT
@@ -218,7 +219,8 @@
     .row_ready    (row_ready),
     .row_data     (row_data),
     .row_ctrl     (row_ctrl),
-    .row_fill     (row_fill)
+    .row_fill     (row_fill),
+    .lane_backlog (lane_backlog)
   );
 
 endmodule
