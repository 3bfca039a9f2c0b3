--- a/rtl/llb_regs.sv
+++ b/rtl/llb_regs.sv
@@ -38,8 +38,10 @@
   localparam logic [7:0] REG_RESTARTS       = 8'h07;
   localparam logic [7:0] REG_LOCK_LOSSES    = 8'h08;
   localparam logic [7:0] REG_DROPPED        = 8'h09;
+  localparam logic [7:0] REG_REVISION       = 8'h0A;   // read-only, metal revision
 
   localparam logic [15:0] ID_VALUE             = 16'h4C42;
+  localparam logic [15:0] REVISION_VALUE       = 16'h0001;
   localparam logic        LINK_ENABLE_RESET    = 1'b1;
   localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'h0100;
 
@@ -289,6 +291,7 @@
       REG_RESTARTS:       reg_read_data = ring_restarts;
       REG_LOCK_LOSSES:    reg_read_data = ring_lock_losses;
       REG_DROPPED:        reg_read_data = ring_dropped;
+      REG_REVISION:       reg_read_data = REVISION_VALUE;
       default:            reg_read_data = 16'd0;
     endcase
   end
