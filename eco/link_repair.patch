diff --git a/rtl/llb_bridge.sv b/rtl/llb_bridge.sv
index e42b6f2..5520bbf 100644
--- a/rtl/llb_bridge.sv
+++ b/rtl/llb_bridge.sv
@@ -135,6 +135,7 @@ module llb_bridge #(
   logic [63:0]  ctl_word;
   logic [1:0][4:0]  rx_expected_seq;
   logic [1:0]       rx_nak_request;
+  logic [1:0]       rx_nak_rearm;
   logic [1:0]       rx_duplicate;
   logic [1:0][10:0] rx_credit_limit;
   logic [1:0]       stat_crc_error;
@@ -154,6 +155,7 @@ module llb_bridge #(
     .ctl_word         (ctl_word),
     .expected_seq     (rx_expected_seq),
     .nak_request      (rx_nak_request),
+    .nak_rearm        (rx_nak_rearm),
     .duplicate        (rx_duplicate),
     .credit_limit     (rx_credit_limit),
     .stat_crc_error   (stat_crc_error),
@@ -183,6 +185,7 @@ module llb_bridge #(
   llb_tx_path u_tx_path (
     .clk              (core_clk),
     .reset            (core_reset),
+    .lane_reset       (core_lane_reset),
     .scan_en          (scan_en),
     .cam_valid        (cam_valid),
     .cam_ready        (cam_ready),
@@ -197,6 +200,7 @@ module llb_bridge #(
     .ctl_word         (ctl_word),
     .rx_expected_seq  (rx_expected_seq),
     .rx_nak_request   (rx_nak_request),
+    .rx_nak_rearm     (rx_nak_rearm),
     .rx_duplicate     (rx_duplicate),
     .rx_credit_limit  (rx_credit_limit),
     .cfg_link_enable  (cfg_link_enable),
diff --git a/rtl/llb_link_ctrl.sv b/rtl/llb_link_ctrl.sv
index bdec640..02e5400 100644
--- a/rtl/llb_link_ctrl.sv
+++ b/rtl/llb_link_ctrl.sv
@@ -12,6 +12,7 @@ module llb_link_ctrl (
   input  logic [63:0]      ctl_word,
   input  logic [1:0][4:0]  rx_expected_seq,
   input  logic [1:0]       rx_nak_request,
+  output logic [1:0]       rx_nak_rearm,        // NAK dropped unsent on leaving UP
   input  logic [1:0]       rx_duplicate,
   input  logic [1:0][10:0] rx_credit_limit,
 
@@ -35,6 +36,8 @@ module llb_link_ctrl (
   output logic             ctl_pending,
   output logic [63:0]      ctl_tx_word,
   input  logic             ctl_taken,
+  input  logic             tx_nak_sent,         // a NAK went into the lane FIFOs
+  input  logic [1:0]       tx_nak_dropped,      // taken NAKs that never reached them
   input  logic             row_load,
 
   // status events
@@ -235,6 +238,10 @@ module llb_link_ctrl (
   // NAK requests wait until they are sent, or are withdrawn when the
   // expected frame is stored. The sent word clears only the demands that
   // it carried.
+  // A NAK still due, or requested late, when the link is out of UP is
+  // dropped unsent, and so is one that the scheduler drops before the lane
+  // FIFOs. Its class is re-armed so that it can NAK the next damaged frame,
+  // since the receive side disarmed it at the request.
   logic [1:0]       nak_due;
   logic             duplicate_due;
   logic             refresh_due;        // first control word after reaching UP
@@ -260,6 +267,7 @@ module llb_link_ctrl (
   always_ff @(posedge clk) begin
     if (reset) begin
       nak_due         <= '0;
+      rx_nak_rearm    <= '0;
       duplicate_due   <= 1'b0;
       refresh_due     <= 1'b0;
       answer_due      <= 1'b0;
@@ -273,7 +281,8 @@ module llb_link_ctrl (
     end
     else begin
       expected_before <= rx_expected_seq;
-      stat_nak_sent   <= taken_control & (ctl_tx_word[13] | ctl_tx_word[30]);
+      stat_nak_sent   <= tx_nak_sent;
+      rx_nak_rearm    <= ({2{~in_up}} & (nak_due | rx_nak_request)) | tx_nak_dropped;
 
       if (~in_up) begin
         nak_due       <= '0;
@@ -321,6 +330,25 @@ module llb_link_ctrl (
     end
   end
 
+  // RESTART SETTLING
+  // The receive side restarts the expected sequence one cycle after a
+  // partner restart and the credit limits four cycles after it, while
+  // restart_seen is set at once. No word is offered in those cycles, so the
+  // first word with restart seen already carries the restarted fields.
+  logic [2:0] restart_settle;
+  logic       settling;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      restart_settle <= '0;
+    end
+    else begin
+      restart_settle <= {restart_settle[1:0], partner_restart};
+    end
+  end
+
+  assign settling = partner_restart | (|restart_settle);
+
   // CONTROL WORD SCHEDULE
   // The word and its pending flag are registered together from the same
   // state, so the word taken always matches the demand that raised it.
@@ -371,7 +399,7 @@ module llb_link_ctrl (
       word_is_init <= 1'b0;
     end
     else begin
-      ctl_pending  <= due & ~ctl_taken & (state_next == state);
+      ctl_pending  <= due & ~settling & ~ctl_taken & (state_next == state);
       ctl_tx_word  <= {word_crc, word_fields[47:0]};
       word_is_init <= send_init;
     end
diff --git a/rtl/llb_rx_frame.sv b/rtl/llb_rx_frame.sv
index 2588da4..4cba222 100644
--- a/rtl/llb_rx_frame.sv
+++ b/rtl/llb_rx_frame.sv
@@ -2,13 +2,13 @@
 module llb_rx_frame (
   input  logic             clk,
   input  logic             reset,
-  input  logic             link_up,
   input  logic             partner_restart,
 
   // frame words from the gearbox
   input  logic             word_valid,
   input  logic [1:0]       word_kind,
   input  logic             word_lost,
+  input  logic             word_up,
   input  logic [63:0]      word_data,
 
   // receive buffers
@@ -24,6 +24,7 @@ module llb_rx_frame (
   // link control
   output logic [1:0][4:0]  expected_seq,
   output logic [1:0]       nak_request,
+  input  logic [1:0]       nak_rearm,           // a NAK of the class was dropped unsent
   output logic [1:0]       duplicate,
   output logic             stat_crc_error,
   output logic [1:0]       stat_dropped
@@ -112,6 +113,7 @@ module llb_rx_frame (
   logic        b_valid;
   logic [1:0]  b_kind;
   logic        b_lost;
+  logic        b_outside;                  // word arrived outside UP
   logic [63:0] b_word;
   logic [15:0] b_crc;
   logic        b_length_ok;
@@ -139,6 +141,7 @@ module llb_rx_frame (
       b_valid     <= 1'b0;
       b_kind      <= KIND_PAYLOAD;
       b_lost      <= 1'b0;
+      b_outside   <= 1'b0;
       b_word      <= '0;
       b_crc       <= '0;
       b_length_ok <= 1'b0;
@@ -147,6 +150,7 @@ module llb_rx_frame (
       b_valid     <= word_valid;
       b_kind      <= word_kind;
       b_lost      <= word_lost;
+      b_outside   <= word_valid & ~word_up;
       b_word      <= word_data;
       b_crc       <= held_valid ? a_crc_out : crc_acc;
       b_length_ok <= a_length_ok;
@@ -168,6 +172,7 @@ module llb_rx_frame (
   logic        c_valid;
   logic [1:0]  c_kind;
   logic        c_lost;
+  logic        c_outside;
   logic [63:0] c_word;
   logic        c_crc_ok;
   logic        c_length_ok;
@@ -179,6 +184,7 @@ module llb_rx_frame (
       c_valid     <= 1'b0;
       c_kind      <= KIND_PAYLOAD;
       c_lost      <= 1'b0;
+      c_outside   <= 1'b0;
       c_word      <= '0;
       c_crc_ok    <= 1'b0;
       c_length_ok <= 1'b0;
@@ -189,6 +195,7 @@ module llb_rx_frame (
       c_valid     <= b_valid;
       c_kind      <= b_kind;
       c_lost      <= b_lost;
+      c_outside   <= b_outside;
       c_word      <= b_word;
       c_crc_ok    <= (b_crc_out == b_word[63:48]);
       c_length_ok <= b_length_ok;
@@ -199,6 +206,9 @@ module llb_rx_frame (
 
   // C STAGE: DECISION
   // Frames are taken only in UP, and a partner restart ends the open frame.
+  // A word is judged by the link state at its arrival, so a frame that
+  // ended before the word that took the link out of UP is still taken. The
+  // open frame is discarded by the first word that arrived outside UP.
   logic       kill;
   logic       c_header;
   logic       c_payload;
@@ -217,7 +227,7 @@ module llb_rx_frame (
   logic       want_nak;
   logic       advance;
 
-  assign kill      = partner_restart | ~link_up;
+  assign kill      = partner_restart | c_outside;
   assign c_header  = c_valid & ~kill & (c_kind == KIND_HEADER);
   assign c_payload = c_valid & ~kill & (c_kind == KIND_PAYLOAD);
   assign c_trailer = c_valid & ~kill & (c_kind == KIND_TRAILER);
@@ -381,6 +391,9 @@ module llb_rx_frame (
               packet_open[c] <= ~c_word[17];
             end
           end
+          if (nak_rearm[c]) begin
+            nak_armed[c] <= 1'b1;
+          end
         end
       end
     end
diff --git a/rtl/llb_rx_gearbox.sv b/rtl/llb_rx_gearbox.sv
index 9cd3729..6ae5c2d 100644
--- a/rtl/llb_rx_gearbox.sv
+++ b/rtl/llb_rx_gearbox.sv
@@ -3,6 +3,7 @@ module llb_rx_gearbox (
   input  logic         clk,
   input  logic         reset,
   input  logic         scan_en,
+  input  logic         link_up,
   input  logic         row_valid,
   input  logic [127:0] row_data,
   input  logic [15:0]  row_ctrl,
@@ -13,6 +14,7 @@ module llb_rx_gearbox (
   output logic         word_valid,
   output logic [1:0]   word_kind,
   output logic         word_lost,      // words were dropped ahead of this one
+  output logic         word_up,        // the link was UP when the word arrived
   output logic [63:0]  word_data
 );
 
@@ -125,7 +127,10 @@ module llb_rx_gearbox (
   // cycle in four, so the queue never fills in operation. Should it fill,
   // the row is dropped and the next word carries word_lost, which fails the
   // frame.
-  localparam int ENTRY_BITS = 67;
+  // Each word keeps the link state at its arrival, and the framing judges
+  // the word by it. The INIT word or lost lock that follows a frame on the
+  // lanes changes the link state before the frame has left the queue.
+  localparam int ENTRY_BITS = 68;
 
   logic [3:0][ENTRY_BITS-1:0] entry;
   logic [1:0]                 head;
@@ -146,8 +151,8 @@ module llb_rx_gearbox (
   assign push_fits     = ({1'b0, push_count} + count - {2'b00, pop}) <= 3'd4;
   assign push_accepted = push_fits ? push_count : 2'd0;
 
-  assign first_entry  = push_half[0] ? {lost_pending, half_kind[0], half_word[0]} : {lost_pending, half_kind[1], half_word[1]};
-  assign second_entry = {1'b0, half_kind[1], half_word[1]};
+  assign first_entry  = push_half[0] ? {link_up, lost_pending, half_kind[0], half_word[0]} : {link_up, lost_pending, half_kind[1], half_word[1]};
+  assign second_entry = {link_up, 1'b0, half_kind[1], half_word[1]};
 
   for (genvar i = 0; i < 4; i++) begin : g_entry
     assign entry_write[i] = ((push_accepted != 2'd0) & (tail == 2'(i))) | ((push_accepted == 2'd2) & (2'(tail + 2'd1) == 2'(i)));
@@ -199,11 +204,12 @@ module llb_rx_gearbox (
       word_valid <= 1'b0;
       word_kind  <= KIND_PAYLOAD;
       word_lost  <= 1'b0;
+      word_up    <= 1'b0;
       word_data  <= '0;
     end
     else begin
       word_valid <= pop;
-      {word_lost, word_kind, word_data} <= entry[head];
+      {word_up, word_lost, word_kind, word_data} <= entry[head];
     end
   end
 
diff --git a/rtl/llb_rx_path.sv b/rtl/llb_rx_path.sv
index a418389..f4851ad 100644
--- a/rtl/llb_rx_path.sv
+++ b/rtl/llb_rx_path.sv
@@ -17,6 +17,7 @@ module llb_rx_path (
   output logic [63:0]      ctl_word,
   output logic [1:0][4:0]  expected_seq,
   output logic [1:0]       nak_request,
+  input  logic [1:0]       nak_rearm,
   output logic [1:0]       duplicate,
   output logic [1:0][10:0] credit_limit,
 
@@ -39,12 +40,14 @@ module llb_rx_path (
   logic        word_valid;
   logic [1:0]  word_kind;
   logic        word_lost;
+  logic        word_up;
   logic [63:0] word_data;
 
   llb_rx_gearbox u_gearbox (
     .clk         (clk),
     .reset       (reset),
     .scan_en     (scan_en),
+    .link_up     (link_up),
     .row_valid   (row_valid),
     .row_data    (row_data),
     .row_ctrl    (row_ctrl),
@@ -55,6 +58,7 @@ module llb_rx_path (
     .word_valid  (word_valid),
     .word_kind   (word_kind),
     .word_lost   (word_lost),
+    .word_up     (word_up),
     .word_data   (word_data)
   );
 
@@ -72,11 +76,11 @@ module llb_rx_path (
   llb_rx_frame u_frame (
     .clk             (clk),
     .reset           (reset),
-    .link_up         (link_up),
     .partner_restart (partner_restart),
     .word_valid      (word_valid),
     .word_kind       (word_kind),
     .word_lost       (word_lost),
+    .word_up         (word_up),
     .word_data       (word_data),
     .wr_en           (wr_en),
     .wr_addr         (wr_addr),
@@ -88,6 +92,7 @@ module llb_rx_path (
     .read_pointer    (read_pointer),
     .expected_seq    (expected_seq),
     .nak_request     (nak_request),
+    .nak_rearm       (nak_rearm),
     .duplicate       (duplicate),
     .stat_crc_error  (frame_crc_error),
     .stat_dropped    (stat_dropped)
diff --git a/rtl/llb_toggle_crossing.sv b/rtl/llb_toggle_crossing.sv
index 1a6e2e8..809ebf7 100644
--- a/rtl/llb_toggle_crossing.sv
+++ b/rtl/llb_toggle_crossing.sv
@@ -31,16 +31,23 @@ module llb_toggle_crossing #(
   always_ff @(posedge src_clk) begin
     if (src_reset) begin
       request <= 1'b0;
-      held    <= '0;
     end
     else if (src_send) begin
       request <= ~request;
-      held    <= src_data;
+    end
+  end
+
+  // The held word has no reset. A source reset clears the request toggle,
+  // and until the reset reaches the destination that step can be taken as a
+  // transfer, which must then find the last word sent, not a cleared one.
+  always_ff @(posedge src_clk) begin
+    if (src_send & ~src_reset) begin
+      held <= src_data;
     end
   end
 
   // DESTINATION SIDE
-  // The held word changes only with the request toggle, and the destination
+  // The held word changes only with a sent request toggle, and the destination
   // takes it two synchronizer stages after that toggle, so every bit has
   // settled. The word's wires need a delay bound below two dst_clk periods.
   logic request_seen;
diff --git a/rtl/llb_tx_mux.sv b/rtl/llb_tx_mux.sv
index 04ae1aa..6426a2c 100644
--- a/rtl/llb_tx_mux.sv
+++ b/rtl/llb_tx_mux.sv
@@ -4,12 +4,15 @@ module llb_tx_mux #(
 ) (
   input  logic                    clk,
   input  logic                    reset,
+  input  logic                    lane_reset,      // transmit lane FIFOs in reset, core side
 
   // link control
   input  logic [1:0]              link_state,
   input  logic                    ctl_pending,
   input  logic [63:0]             ctl_word,
   output logic                    ctl_taken,
+  output logic                    nak_sent,        // a control word with a NAK went to the lane FIFOs
+  output logic [1:0]              nak_dropped,     // NAKs of a control word that never reached them
   output logic                    row_load,
   input  logic [1:0]              credit_ok,
   output logic [1:0]              new_start,
@@ -71,6 +74,7 @@ module llb_tx_mux #(
   logic [2:0]           bank_step;
   logic                 offset_carry;
   logic                 row_pop;
+  logic                 head_pop;          // row_pop, or a row of a dropped frame
 
   assign room           = outstanding < CountBits'(ROW_SLOTS);
   assign replay_request = has_replay & {2{link_up}};
@@ -157,7 +161,7 @@ module llb_tx_mux #(
       outstanding <= '0;
     end
     else begin
-      outstanding <= outstanding + CountBits'(issue_row) - CountBits'(row_pop);
+      outstanding <= outstanding + CountBits'(issue_row) - CountBits'(head_pop);
     end
   end
 
@@ -266,10 +270,10 @@ module llb_tx_mux #(
                                   data: {mux_high, mux_low}};
         buffer_write         <= (buffer_write == PointerBits'(ROW_SLOTS - 1)) ? '0 : buffer_write + 1'b1;
       end
-      if (row_pop) begin
+      if (head_pop) begin
         buffer_read <= (buffer_read == PointerBits'(ROW_SLOTS - 1)) ? '0 : buffer_read + 1'b1;
       end
-      buffer_count <= buffer_count + CountBits'(macro_valid) - CountBits'(row_pop);
+      buffer_count <= buffer_count + CountBits'(macro_valid) - CountBits'(head_pop);
     end
   end
 
@@ -283,10 +287,52 @@ module llb_tx_mux #(
     end
   end
 
-  assign head_valid = buffer_count != '0;
+  // FRAMES OUTSIDE UP
+  // A frame has started leaving once its header has gone to the gearbox.
+  // Outside UP, and from the cycle after the lane FIFOs enter reset, every
+  // other frame is dropped: a header waiting in the output register is taken
+  // back, even in a cycle in which the gearbox is ready, and the buffered
+  // rows of the frame are popped without a load. The
+  // frame stays in its replay window and goes again after the rewind on
+  // reaching UP. Between frames the head row is a header, so a frame is
+  // dropped whole.
+  logic in_frame;                   // a frame is being loaded, its last row not yet
+  logic dropping;                   // the rows at the head belong to a dropped frame
+  logic row_full;                   // the output register holds a row
+  logic row_header;                 // the output register holds a header
+  logic lane_hold;                  // lane FIFOs in reset in the last cycle
+  logic frames_open;
+  logic head_drop;
+  logic header_drop;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_hold <= 1'b0;
+    end
+    else begin
+      lane_hold <= lane_reset;
+    end
+  end
+
+  assign frames_open = link_up & ~lane_hold;
+  assign head_valid  = (buffer_count != '0) & ((in_frame & ~header_drop) | (frames_open & ~dropping));
+  assign head_drop   = (buffer_count != '0) & (dropping | (~in_frame & ~frames_open));
+  assign header_drop = row_full & row_header & ~frames_open;
+  assign head_pop    = row_pop | head_drop;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      dropping <= 1'b0;
+    end
+    else if (header_drop) begin
+      dropping <= 1'b1;
+    end
+    else if (head_drop) begin
+      dropping <= ~head.last;
+    end
+  end
 
   // MARKER AND IDLE COUNTS
-  logic       in_frame;
   logic [9:0] marker_count;          // rows since the last marker
   logic [9:0] marker_count_next;
   logic [9:0] marker_limit;
@@ -340,7 +386,10 @@ module llb_tx_mux #(
       idle_count   <= '0;
     end
     else begin
-      if (load_frame) begin
+      if (header_drop) begin
+        in_frame <= 1'b0;
+      end
+      else if (load_frame) begin
         in_frame <= ~head.last;
       end
       marker_count <= marker_count_next;
@@ -355,6 +404,11 @@ module llb_tx_mux #(
   end
 
   // OUTPUT REGISTER
+  // A row waits here while the lane FIFOs are in reset, and would leave in
+  // the next link state. Its marker, control or INIT word therefore becomes
+  // filler, from the cycle after they enter reset until the cycle after they
+  // leave it, when the FIFOs still show full. Frame words stay.
+  logic [1:0]   row_framed;         // word k carries frame data
   logic [127:0] frame_data;
   logic [15:0]  frame_ctrl;
   logic [1:0]   frame_fill;
@@ -377,15 +431,21 @@ module llb_tx_mux #(
     end
   end
 
+  assign row_valid = row_full & ~header_drop;
+
   always_ff @(posedge clk) begin
     if (reset) begin
-      row_valid <= 1'b0;
-      row_data  <= '0;
-      row_ctrl  <= '0;
-      row_fill  <= '0;
+      row_full   <= 1'b0;
+      row_data   <= '0;
+      row_ctrl   <= '0;
+      row_fill   <= '0;
+      row_header <= 1'b0;
+      row_framed <= '0;
     end
     else if (row_load) begin
-      row_valid <= 1'b1;
+      row_full   <= 1'b1;
+      row_header <= load_frame & head.first;
+      row_framed <= {load_frame & ~(head.last & head.half), load_frame};
       if (load_marker) begin
         row_data <= {16{SymbolMarker}};
         row_ctrl <= 16'hFFFF;
@@ -407,8 +467,34 @@ module llb_tx_mux #(
         row_fill <= 2'b11;
       end
     end
-    else if (row_ready) begin
-      row_valid <= 1'b0;
+    else if (row_ready | header_drop) begin
+      row_full <= 1'b0;
+    end
+    else if (lane_hold) begin
+      row_ctrl <= row_ctrl & {{8{row_framed[1]}}, {8{row_framed[0]}}};
+      row_fill <= row_fill | ~row_framed;
+    end
+  end
+
+  // NAKS IN THE OUTPUT REGISTER
+  // A NAK counts as sent once its control word has gone into the lane FIFOs.
+  // One that becomes filler above, or that the gearbox hands to FIFOs in
+  // reset, is reported dropped so that its class can NAK again.
+  logic [1:0] row_naks;
+  logic       row_lost;
+
+  assign row_naks = ({row_data[30], row_data[13]} & {2{~row_framed[0] & row_ctrl[0] & ~row_ctrl[1]}})
+                  | ({row_data[94], row_data[77]} & {2{~row_framed[1] & row_ctrl[8] & ~row_ctrl[9]}});
+  assign row_lost = (row_full & lane_hold & ~row_ready) | (row_valid & row_ready & lane_reset);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      nak_sent    <= 1'b0;
+      nak_dropped <= '0;
+    end
+    else begin
+      nak_sent    <= row_valid & row_ready & ~lane_reset & (|row_naks);
+      nak_dropped <= row_naks & {2{row_lost}};
     end
   end
 
diff --git a/rtl/llb_tx_path.sv b/rtl/llb_tx_path.sv
index 4387bbb..2a9b5e2 100644
--- a/rtl/llb_tx_path.sv
+++ b/rtl/llb_tx_path.sv
@@ -2,6 +2,7 @@
 module llb_tx_path (
   input  logic             clk,
   input  logic             reset,
+  input  logic             lane_reset,      // transmit lane FIFOs in reset, core side
   input  logic             scan_en,
 
   // camera-control fabric
@@ -20,6 +21,7 @@ module llb_tx_path (
   input  logic [63:0]      ctl_word,
   input  logic [1:0][4:0]  rx_expected_seq,
   input  logic [1:0]       rx_nak_request,
+  output logic [1:0]       rx_nak_rearm,
   input  logic [1:0]       rx_duplicate,
   input  logic [1:0][10:0] rx_credit_limit,
 
@@ -106,6 +108,8 @@ module llb_tx_path (
   logic             ctl_pending;
   logic [63:0]      ctl_tx_word;
   logic             ctl_taken;
+  logic             nak_sent;
+  logic [1:0]       nak_dropped;
   logic             row_load;
 
   llb_link_ctrl u_link_ctrl (
@@ -119,6 +123,7 @@ module llb_tx_path (
     .ctl_word        (ctl_word),
     .rx_expected_seq (rx_expected_seq),
     .rx_nak_request  (rx_nak_request),
+    .rx_nak_rearm    (rx_nak_rearm),
     .rx_duplicate    (rx_duplicate),
     .rx_credit_limit (rx_credit_limit),
     .link_state      (link_state),
@@ -136,6 +141,8 @@ module llb_tx_path (
     .ctl_pending     (ctl_pending),
     .ctl_tx_word     (ctl_tx_word),
     .ctl_taken       (ctl_taken),
+    .tx_nak_sent     (nak_sent),
+    .tx_nak_dropped  (nak_dropped),
     .row_load        (row_load),
     .stat_nak_sent   (stat_nak_sent),
     .stat_restart    (stat_restart)
@@ -194,10 +201,13 @@ module llb_tx_path (
   llb_tx_mux u_tx_mux (
     .clk          (clk),
     .reset        (reset),
+    .lane_reset   (lane_reset),
     .link_state   (link_state),
     .ctl_pending  (ctl_pending),
     .ctl_word     (ctl_tx_word),
     .ctl_taken    (ctl_taken),
+    .nak_sent     (nak_sent),
+    .nak_dropped  (nak_dropped),
     .row_load     (row_load),
     .credit_ok    (credit_ok),
     .new_start    (new_start),
