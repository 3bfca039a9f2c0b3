--- a/rtl/llb_link_ctrl.sv
+++ b/rtl/llb_link_ctrl.sv
@@ -235,9 +235,9 @@
   end
 
   // CONTROL WORD DEMANDS
-  // NAK requests wait until they are sent, or are withdrawn when the
-  // expected frame is stored. The sent word clears only the demands that
-  // it carried.
+  // NAK requests wait until a control word takes them, or are withdrawn
+  // when the expected frame is stored. The taken word clears only the
+  // demands that it carried.
   // A NAK still due, or requested late, when the link is out of UP is
   // dropped unsent, and its class is re-armed so that it can NAK the next
   // damaged frame, since the receive side disarmed it at the request. The
@@ -257,12 +257,18 @@
   logic             taken_control;
   logic             taken_init;
   logic [1:0]       withdraw;
+  logic [1:0]       nak_live;
 
   assign taken_control = ctl_taken & ~word_is_init;
   assign taken_init    = ctl_taken & word_is_init;
 
+  // The word and its demand take the NAK masked by withdraw, because
+  // nak_due clears only a cycle after the expected sequence moves. A word
+  // built in the cycle of the store would otherwise carry the new expected
+  // sequence with the stale NAK.
   for (genvar c = 0; c < 2; c++) begin : g_withdraw
     assign withdraw[c] = rx_expected_seq[c] != expected_before[c];
+    assign nak_live[c] = nak_due[c] & ~withdraw[c];
   end
 
   always_ff @(posedge clk) begin
@@ -296,7 +302,7 @@
                        | rx_nak_request;
         duplicate_due <= (duplicate_due & ~taken_control) | (rx_duplicate != 2'b00);
         refresh_due   <= refresh_due & ~taken_control;
-        answer_due    <= (answer_due & ~taken_init) | (up_answer & answer_gap[10]);
+        answer_due    <= (answer_due & ~taken_init) | (up_answer & answer_gap[10] & ~taken_init);
       end
 
       if (taken_control) begin
@@ -307,7 +313,9 @@
       end
 
       // Answers in UP go at most once in 1,024 rows, so two ends that are
-      // both UP never keep answering each other's answers.
+      // both UP never keep answering each other's answers. An INIT word that
+      // arrives in the cycle in which an answer is taken finds the gap not
+      // yet restarted, and is masked above.
       if (taken_init & in_up) begin
         answer_gap <= '0;
       end
@@ -365,7 +373,7 @@
   assign changed = (rx_expected_seq != sent_expected) | (rx_credit_limit != sent_limit);
   assign spaced  = control_gap >= 10'(ControlSpace - 1);
 
-  assign control_due = (nak_due != 2'b00)
+  assign control_due = (nak_live != 2'b00)
                      | (spaced & (changed | duplicate_due | refresh_due))
                      | (control_gap >= 10'(KeepaliveRows));
   assign init_due    = init_gap >= 3'(InitSpace - 1);
@@ -376,10 +384,10 @@
     word_fields        = '0;
     word_fields[7:0]   = send_init ? SymbolInit : SymbolControl;
     word_fields[12:8]  = rx_expected_seq[0];
-    word_fields[13]    = ~send_init & nak_due[0];
+    word_fields[13]    = ~send_init & nak_live[0];
     word_fields[24:14] = rx_credit_limit[0];
     word_fields[29:25] = rx_expected_seq[1];
-    word_fields[30]    = ~send_init & nak_due[1];
+    word_fields[30]    = ~send_init & nak_live[1];
     word_fields[41:31] = rx_credit_limit[1];
     word_fields[42]    = in_init & restart;
     word_fields[43]    = send_init & (in_up | partner_seen);
