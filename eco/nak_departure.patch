--- a/rtl/llb_bridge.sv
+++ b/rtl/llb_bridge.sv
@@ -181,11 +181,15 @@
   logic         stat_nak_sent;
   logic [1:0]   stat_replay;
   logic         stat_restart;
+  logic [3:0][2:0] tx_fifo_address;
+  logic [3:0][3:0] tx_fifo_read_gray;
 
   llb_tx_path u_tx_path (
     .clk              (core_clk),
     .reset            (core_reset),
     .lane_reset       (core_lane_reset),
+    .lane_address     (tx_fifo_address[0]),
+    .lane_read_gray   (tx_fifo_read_gray[0]),
     .scan_en          (scan_en),
     .cam_valid        (cam_valid),
     .cam_ready        (cam_ready),
@@ -251,6 +255,8 @@
       .rd_en     (tx_lane_pop),
       .rd_valid  (tx_lane_valid[lane]),
       .rd_word   (tx_lane_word[lane]),
+      .wr_address   (tx_fifo_address[lane]),
+      .wr_read_gray (tx_fifo_read_gray[lane]),
       .scan_en   (scan_en)
     );
   end
--- a/rtl/llb_link_ctrl.sv
+++ b/rtl/llb_link_ctrl.sv
@@ -36,8 +36,8 @@
   output logic             ctl_pending,
   output logic [63:0]      ctl_tx_word,
   input  logic             ctl_taken,
-  input  logic             tx_nak_sent,         // a NAK went into the lane FIFOs
-  input  logic [1:0]       tx_nak_dropped,      // taken NAKs that never reached them
+  input  logic             tx_nak_sent,         // a NAK left the lane FIFOs
+  input  logic [1:0]       tx_nak_rearm,        // taken NAKs dropped, or not out when UP ended
   input  logic             row_load,
 
   // status events
@@ -239,9 +239,10 @@
   // expected frame is stored. The sent word clears only the demands that
   // it carried.
   // A NAK still due, or requested late, when the link is out of UP is
-  // dropped unsent, and so is one that the scheduler drops before the lane
-  // FIFOs. Its class is re-armed so that it can NAK the next damaged frame,
-  // since the receive side disarmed it at the request.
+  // dropped unsent, and its class is re-armed so that it can NAK the next
+  // damaged frame, since the receive side disarmed it at the request. The
+  // scheduler asks for the same re-arm for a taken NAK that a lane reset
+  // drops, or that is still on its way out when the link leaves UP.
   logic [1:0]       nak_due;
   logic             duplicate_due;
   logic             refresh_due;        // first control word after reaching UP
@@ -282,7 +283,7 @@
     else begin
       expected_before <= rx_expected_seq;
       stat_nak_sent   <= tx_nak_sent;
-      rx_nak_rearm    <= ({2{~in_up}} & (nak_due | rx_nak_request)) | tx_nak_dropped;
+      rx_nak_rearm    <= ({2{~in_up}} & (nak_due | rx_nak_request)) | tx_nak_rearm;
 
       if (~in_up) begin
         nak_due       <= '0;
--- a/rtl/llb_tx_lane_fifo.sv
+++ b/rtl/llb_tx_lane_fifo.sv
@@ -12,6 +12,9 @@
   output logic        rd_valid,
   output logic [35:0] rd_word,
 
+  output logic [2:0]  wr_address,          // entry of the next write
+  output logic [3:0]  wr_read_gray,        // read pointer as the write side sees it
+
   input  logic        scan_en
 );
 
@@ -37,6 +40,9 @@
     .q   (read_gray_seen)
   );
 
+  assign wr_address   = write_count[2:0];
+  assign wr_read_gray = read_gray_seen;
+
   // Full is registered for row_ready, so both outcomes of this cycle's write
   // are compared against the read pointer before the write is known.
   assign full_gray        = {~read_gray_seen[3:2], read_gray_seen[1:0]};
--- a/rtl/llb_tx_mux.sv
+++ b/rtl/llb_tx_mux.sv
@@ -5,14 +5,16 @@
   input  logic                    clk,
   input  logic                    reset,
   input  logic                    lane_reset,      // transmit lane FIFOs in reset, core side
+  input  logic [2:0]              lane_address,    // next entry of lane FIFO 0
+  input  logic [3:0]              lane_read_gray,  // lane FIFO 0 read pointer, core side
 
   // link control
   input  logic [1:0]              link_state,
   input  logic                    ctl_pending,
   input  logic [63:0]             ctl_word,
   output logic                    ctl_taken,
-  output logic                    nak_sent,        // a control word with a NAK went to the lane FIFOs
-  output logic [1:0]              nak_dropped,     // NAKs of a control word that never reached them
+  output logic                    nak_sent,        // a control word with a NAK left the lane FIFOs
+  output logic [1:0]              nak_rearm,       // NAKs dropped, or not out when UP ended
   output logic                    row_load,
   input  logic [1:0]              credit_ok,
   output logic [1:0]              new_start,
@@ -476,25 +478,71 @@
     end
   end
 
-  // NAKS IN THE OUTPUT REGISTER
-  // A NAK counts as sent once its control word has gone into the lane FIFOs.
-  // One that becomes filler above, or that the gearbox hands to FIFOs in
-  // reset, is reported dropped so that its class can NAK again.
-  logic [1:0] row_naks;
-  logic       row_lost;
+  // NAKS ON THEIR WAY OUT
+  // A NAK counts as sent only when lane FIFO 0 shows its control word read,
+  // because a PHY reset clears the gearbox, the lane FIFOs and the lane
+  // output registers. One that becomes filler above, that the gearbox hands
+  // to FIFOs in reset, or that is still in the FIFOs when they enter reset
+  // is dropped, and its class is re-armed so that it can NAK again. All
+  // four FIFOs are written and read together, so lane 0 stands for the row.
+  // A NAK still on its way out when the link leaves UP re-arms its class
+  // too, because it was not sent in UP. It keeps its tag, so it still counts
+  // if its word leaves.
+  logic [1:0]      row_naks;
+  logic            row_lost;
+  logic            row_taken;
+  logic [7:0][1:0] entry_naks;      // NAKs in each entry of lane FIFO 0
+  logic [1:0]      queued_naks;
+  logic [1:0]      waiting_naks;    // taken and not yet read out
+  logic [3:0]      read_gray_before;
+  logic            read_step;
+  logic [2:0]      read_entry;
+  logic [1:0]      naks_left;
+
+  assign row_naks  = ({row_data[30], row_data[13]} & {2{~row_framed[0] & row_ctrl[0] & ~row_ctrl[1]}})
+                   | ({row_data[94], row_data[77]} & {2{~row_framed[1] & row_ctrl[8] & ~row_ctrl[9]}});
+  assign row_lost  = (row_full & lane_hold & ~row_ready) | (row_valid & row_ready & lane_reset);
+  assign row_taken = row_valid & row_ready & ~lane_reset;
+
+  // The read pointer crosses in Gray code and steps at most once per PHY
+  // cycle, so this side sees every step, one per cycle at most.
+  assign read_step  = lane_read_gray != read_gray_before;
+  assign read_entry = {read_gray_before[3] ^ read_gray_before[2],
+                       ^read_gray_before[3:1],
+                       ^read_gray_before};
+  assign naks_left  = entry_naks[read_entry] & {2{read_step}};
 
-  assign row_naks = ({row_data[30], row_data[13]} & {2{~row_framed[0] & row_ctrl[0] & ~row_ctrl[1]}})
-                  | ({row_data[94], row_data[77]} & {2{~row_framed[1] & row_ctrl[8] & ~row_ctrl[9]}});
-  assign row_lost = (row_full & lane_hold & ~row_ready) | (row_valid & row_ready & lane_reset);
+  assign waiting_naks = queued_naks | (row_naks & {2{row_full}});
+
+  always_comb begin
+    queued_naks = '0;
+    for (int entry = 0; entry < 8; entry++) begin
+      queued_naks = queued_naks | entry_naks[entry];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      nak_sent    <= 1'b0;
-      nak_dropped <= '0;
+      entry_naks       <= '0;
+      read_gray_before <= '0;
+      nak_sent         <= 1'b0;
+      nak_rearm        <= '0;
     end
     else begin
-      nak_sent    <= row_valid & row_ready & ~lane_reset & (|row_naks);
-      nak_dropped <= row_naks & {2{row_lost}};
+      read_gray_before <= lane_read_gray;
+      for (int entry = 0; entry < 8; entry++) begin
+        if (lane_reset) begin
+          entry_naks[entry] <= '0;
+        end
+        else if (row_taken & (lane_address == 3'(entry))) begin
+          entry_naks[entry] <= row_naks;
+        end
+        else if (read_step & (read_entry == 3'(entry))) begin
+          entry_naks[entry] <= '0;
+        end
+      end
+      nak_sent    <= ~lane_reset & (|naks_left);
+      nak_rearm   <= (row_naks & {2{row_lost}}) | (queued_naks & {2{lane_reset}}) | (waiting_naks & {2{~link_up}});
     end
   end
 
--- a/rtl/llb_tx_path.sv
+++ b/rtl/llb_tx_path.sv
@@ -3,6 +3,8 @@
   input  logic             clk,
   input  logic             reset,
   input  logic             lane_reset,      // transmit lane FIFOs in reset, core side
+  input  logic [2:0]       lane_address,    // next entry of lane FIFO 0
+  input  logic [3:0]       lane_read_gray,  // lane FIFO 0 read pointer, core side
   input  logic             scan_en,
 
   // camera-control fabric
@@ -109,7 +111,7 @@
   logic [63:0]      ctl_tx_word;
   logic             ctl_taken;
   logic             nak_sent;
-  logic [1:0]       nak_dropped;
+  logic [1:0]       nak_rearm;
   logic             row_load;
 
   llb_link_ctrl u_link_ctrl (
@@ -142,7 +144,7 @@
     .ctl_tx_word     (ctl_tx_word),
     .ctl_taken       (ctl_taken),
     .tx_nak_sent     (nak_sent),
-    .tx_nak_dropped  (nak_dropped),
+    .tx_nak_rearm    (nak_rearm),
     .row_load        (row_load),
     .stat_nak_sent   (stat_nak_sent),
     .stat_restart    (stat_restart)
@@ -202,12 +204,14 @@
     .clk          (clk),
     .reset        (reset),
     .lane_reset   (lane_reset),
+    .lane_address   (lane_address),
+    .lane_read_gray (lane_read_gray),
     .link_state   (link_state),
     .ctl_pending  (ctl_pending),
     .ctl_word     (ctl_tx_word),
     .ctl_taken    (ctl_taken),
     .nak_sent     (nak_sent),
-    .nak_dropped  (nak_dropped),
+    .nak_rearm    (nak_rearm),
     .row_load     (row_load),
     .credit_ok    (credit_ok),
     .new_start    (new_start),
