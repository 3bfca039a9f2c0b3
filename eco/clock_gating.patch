--- a/rtl/llb_replay.sv
+++ b/rtl/llb_replay.sv
@@ -240,13 +240,16 @@
   // MACROS
   for (genvar bank = 0; bank < 5; bank++) begin : g_bank
     llb_sram_128x64 u_sram (
-      .clk     (clk),
-      .wr_en   (wr_en[bank]),
-      .wr_addr (wr_addr),
-      .wr_data (wr_data),
-      .rd_en   (relay_en[bank]),
-      .rd_addr (relay_addr[bank]),
-      .rd_data (read_data[bank])
+      .clk         (clk),
+      .scan_en     (scan_en),
+      .wr_clock_en (wr_en[bank]),
+      .rd_clock_en (relay_en[bank]),
+      .wr_en       (wr_en[bank]),
+      .wr_addr     (wr_addr),
+      .wr_data     (wr_data),
+      .rd_en       (relay_en[bank]),
+      .rd_addr     (relay_addr[bank]),
+      .rd_data     (read_data[bank])
     );
   end
 
--- a/rtl/llb_rx_buffer.sv
+++ b/rtl/llb_rx_buffer.sv
@@ -2,6 +2,7 @@
 module llb_rx_buffer (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
 
   // writes from the framing
   input  logic        wr_en,
@@ -86,17 +87,25 @@
   end
 
   // MACROS
+  // The read clock of a bank runs while the read pointer is in it, since
+  // rd_req comes too late in the cycle for a clock gate.
   logic [3:0][63:0] bank_rd_data;
+  logic [3:0]       bank_rd_clock_en;
 
   for (genvar b = 0; b < 4; b++) begin : g_bank
+    assign bank_rd_clock_en[b] = (read_pointer[8:7] == 2'(b));
+
     llb_sram_128x64 u_sram (
-      .clk     (clk),
-      .wr_en   (bank_wr_en[b]),
-      .wr_addr (bank_wr_addr),
-      .wr_data (bank_wr_data),
-      .rd_en   (bank_rd_en[b]),
-      .rd_addr (read_pointer[6:0]),
-      .rd_data (bank_rd_data[b])
+      .clk         (clk),
+      .scan_en     (scan_en),
+      .wr_clock_en (bank_wr_en[b]),
+      .rd_clock_en (bank_rd_clock_en[b]),
+      .wr_en       (bank_wr_en[b]),
+      .wr_addr     (bank_wr_addr),
+      .wr_data     (bank_wr_data),
+      .rd_en       (bank_rd_en[b]),
+      .rd_addr     (read_pointer[6:0]),
+      .rd_data     (bank_rd_data[b])
     );
   end
 
--- a/rtl/llb_rx_path.sv
+++ b/rtl/llb_rx_path.sv
@@ -104,6 +104,7 @@
     llb_rx_buffer u_buffer (
       .clk            (clk),
       .reset          (reset),
+      .scan_en        (scan_en),
       .wr_en          (wr_en[c]),
       .wr_addr        (wr_addr),
       .wr_data        (wr_data),
--- a/rtl/llb_sram_128x64.sv
+++ b/rtl/llb_sram_128x64.sv
@@ -1,6 +1,9 @@
-// 128 x 64 register-file macro on one clock, one write and one read port.
+// 128 x 64 register-file macro on one clock, one write and one read port, each port's clock gated.
 module llb_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        wr_clock_en,   // 1 in every cycle with wr_en at 1
+  input  logic        rd_clock_en,   // 1 in every cycle with rd_en at 1
   input  logic        wr_en,
   input  logic [6:0]  wr_addr,
   input  logic [63:0] wr_data,
@@ -9,13 +12,42 @@
   output logic [63:0] rd_data     // registered in the macro, held until the next read
 );
 
+  // CLOCK GATES
+  // An open gate with its access enable at 0 changes nothing in the macro,
+  // so each clock enable needs only to contain its access enable.
+  logic wr_clk;
+  logic rd_clk;
+
+  llb_clock_gate u_wr_gate (
+    .clk         (clk),
+    .enable      (wr_clock_en),
+    .test_enable (scan_en),
+    .gclk        (wr_clk)
+  );
+
+  llb_clock_gate u_rd_gate (
+    .clk         (clk),
+    .enable      (rd_clock_en),
+    .test_enable (scan_en),
+    .gclk        (rd_clk)
+  );
+
+  // CONTAINMENT
+  // An access in a cycle whose port clock is gated off would be lost. An
+  // unknown access enable before reset is no access.
+  always_ff @(posedge clk) begin
+    assert (wr_en !== 1'b1 || wr_clock_en === 1'b1) else $error("write access with the write clock gated off");
+    assert (rd_en !== 1'b1 || rd_clock_en === 1'b1) else $error("read access with the read clock gated off");
+  end
+
+  // MACRO
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (wr_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (rd_clk),
     .ren_in    (rd_en),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data)
