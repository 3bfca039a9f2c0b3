--- a/tb/llb_ref_pkg.sv
+++ b/tb/llb_ref_pkg.sv
@@ -43,7 +43,9 @@
   localparam logic [7:0] REG_RESTARTS       = 8'h07;
   localparam logic [7:0] REG_LOCK_LOSSES    = 8'h08;
   localparam logic [7:0] REG_DROPPED        = 8'h09;
+  localparam logic [7:0] REG_REVISION       = 8'h0A;   // metal revision only
   localparam logic [15:0] ID_VALUE          = 16'h4C42;
+  localparam logic [15:0] REVISION_VALUE    = 16'h0001;
 
   typedef enum logic [1:0] {
     LINK_DOWN  = 2'd0,
--- a/tb/llb_tb.sv
+++ b/tb/llb_tb.sv
@@ -418,8 +418,10 @@
 
   // Ring reset, then a read of ID in the first cycle that a controller may
   // use, after eight quiet cycles. The node has left reset by then, so the
-  // read must be answered.
-  task automatic ring_reset(realtime length, bit in_stream = 0);
+  // read must be answered. Another register that is constant from reset may
+  // take the place of ID in that read.
+  task automatic ring_reset(realtime length, bit in_stream = 0, string first_name = "ID",
+                            logic [7:0] first_address = REG_ID, logic [15:0] first_value = ID_VALUE);
     logic        header_valid;
     logic [15:0] header_out;
     logic        data_valid;
@@ -443,10 +445,10 @@
     ring_rst_n = 1;
     repeat (RING_QUIET_CYCLES)
       @(posedge ring_clk);
-    u_ring.transfer(16'h0000, 16'h0000, header_valid, header_out, data_valid, data_out, 1);
-    if (header_valid !== 1'b1 || header_out !== 16'h4000 || data_valid !== 1'b1 || data_out !== ID_VALUE)
-      fail($sformatf("ID read in the first cycle allowed after a ring reset came back as %b/%04x %b/%04x",
-                     header_valid, header_out, data_valid, data_out));
+    u_ring.transfer({8'h00, first_address}, 16'h0000, header_valid, header_out, data_valid, data_out, 1);
+    if (header_valid !== 1'b1 || header_out !== {8'h40, first_address} || data_valid !== 1'b1 || data_out !== first_value)
+      fail($sformatf("%s read in the first cycle allowed after a ring reset came back as %b/%04x %b/%04x",
+                     first_name, header_valid, header_out, data_valid, data_out));
     repeat (10) @(posedge ring_clk);
     u_ring.tolerant = 0;
     u_ring.expect_read(REG_ID, ID_VALUE);
@@ -460,6 +462,18 @@
     u_ring.expect_read(REG_REPLAY_TIMEOUT, timeout);
   endtask
 
+  // REVISION READS
+  // The core reset of the REVISION checks holds a ring reset of the minimum
+  // length, its quiet cycles and the first read allowed after it.
+  localparam realtime REVISION_CORE_RESET = 50 * RING_PERIOD;
+
+  task automatic expect_revision(string step);
+    logic [15:0] value;
+    u_ring.read(REG_REVISION, value);
+    if (value !== REVISION_VALUE)
+      fail($sformatf("REVISION read %s came back as %04x", step, value));
+  endtask
+
   task automatic wait_link_up(string step, realtime bound = LINK_UP_BOUND);
     realtime start;
     start = $realtime;
@@ -1417,7 +1431,7 @@
     int          injected_base;
     int          inits_before;
     int          restarts_before;
-    start_watchdog(60000.0);
+    start_watchdog(75000.0);   // one link bring-up more for the REVISION checks
     bring_up("power-on");
     #(STATUS_AGE);
 
@@ -1427,6 +1441,7 @@
     u_ring.expect_read(REG_CONTROL, 16'h0001);
     u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'h0100);
     u_ring.expect_read(REG_LINK_STATUS, 16'h0007, 16'h0007);
+    u_ring.expect_read(REG_REVISION, REVISION_VALUE);
 
     // read and write
     note("ring: writes and read-only registers");
@@ -1453,11 +1468,32 @@
         fail($sformatf("register %02x reads %0d after power-on", address, counters[address]));
     for (int i = 0; i < 6; i++) begin
       logic [7:0] address;
-      address = i == 0 ? 8'h0A : i == 1 ? 8'h0F : i == 2 ? 8'h10 : i == 3 ? 8'h3F : i == 4 ? 8'h80 : 8'hFF;
+      address = i == 0 ? 8'h0B : i == 1 ? 8'h0F : i == 2 ? 8'h10 : i == 3 ? 8'h3F : i == 4 ? 8'h80 : 8'hFF;
       u_ring.write(address, 16'hFFFF);
       u_ring.expect_read(address, 16'h0000);
     end
 
+    // REVISION
+    note("ring: REVISION is read-only");
+    for (int i = 0; i < 2; i++) begin
+      u_ring.write(REG_REVISION, i == 0 ? 16'hFFFF : 16'h0000);
+      u_ring.expect_read(REG_REVISION, REVISION_VALUE);
+      u_ring.expect_read(REG_ID, ID_VALUE);
+      u_ring.expect_read(REG_CONTROL, 16'h0001);
+      u_ring.expect_read(REG_REPLAY_TIMEOUT, 16'h0100);
+      u_ring.expect_read(REG_LINK_STATUS, 16'h0007, 16'h0007);
+      for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++)
+        u_ring.expect_read(address[7:0], counters[address]);
+    end
+
+    // The ring copy of the configuration waits for a status copy after a
+    // ring reset, but REVISION is fixed and must read at once.
+    note("ring: REVISION in the first cycle allowed after a ring reset");
+    ring_reset(RING_RESET_MIN, 0, "REVISION", REG_REVISION, REVISION_VALUE);
+    u_ring.expect_read(REG_REVISION, REVISION_VALUE);
+    expect_config(16'h0100);
+    u_ring.expect_read(REG_LINK_STATUS, 16'h0007, 16'h0007);
+
     // flits for other nodes pass with the hop count less one, done ones unchanged
     note("ring: flits for other nodes");
     u_ring.transfer({1'b1, 1'b0, 6'd1, REG_REPLAY_TIMEOUT}, 16'h3333, header_valid, header_out, data_valid, data_out);
@@ -1546,6 +1582,43 @@
     read_counters(0);
     expect_delta("RESTARTS", REG_RESTARTS, 0);
     drain("ring");
+
+    // REVISION across a core reset, after the drain, so that every earlier
+    // step keeps its stimulus. LINK_STATUS reads 0 once the core reset has
+    // reached the ring copy, so the read after it falls inside the reset.
+    note("ring: REVISION during a core reset alone and in the first ring cycle after it");
+    loosen();
+    fork
+      core_reset(REVISION_CORE_RESET);
+      begin
+        repeat (RESET_EDGES) @(posedge ring_clk);
+        u_ring.expect_read(REG_LINK_STATUS, 16'h0000);
+        expect_revision("during a core reset");
+        if (core_rst_n !== 1'b0)
+          fail("core reset ended before the read of REVISION inside it");
+        wait (core_rst_n === 1'b1);
+        expect_revision("in the first ring cycle after a core reset");
+      end
+    join
+
+    // The ring reset ends inside the core reset, so no status copy reaches
+    // the ring copy before the first read allowed.
+    note("ring: REVISION after a ring reset that ends inside a core reset");
+    fork
+      core_reset(REVISION_CORE_RESET);
+      begin
+        repeat (RESET_EDGES) @(posedge ring_clk);
+        #(DRIVE_DELAY);
+        ring_reset(RING_RESET_MIN, 0, "REVISION (core reset asserted)", REG_REVISION, REVISION_VALUE);
+        if (core_rst_n !== 1'b0)
+          fail("core reset ended before the first read allowed after the ring reset inside it");
+      end
+    join
+    wait_link_up("core reset with a ring reset inside");
+    settle(1);
+    expect_config(16'h0100);
+    u_ring.expect_read(REG_LINK_STATUS, 16'h0007, 16'h0007);
+    u_ring.expect_read(REG_REVISION, REVISION_VALUE);
   endtask
 
   // RUN: BURST
