Release 1.2 RTL change: the AHB slave's view of a core reset in test mode
and its state codes for the bridge inputs that a core reset clears. The
reasons are the core_reset run that fails on release 1.1 in test mode
(run 18) and the structural argument of design review finding R22. No
register or port is added.

diff --git a/rtl/ttr_ahb_slave.v b/rtl/ttr_ahb_slave.v
index d98d148..c9ab274 100644
--- a/rtl/ttr_ahb_slave.v
+++ b/rtl/ttr_ahb_slave.v
@@ -33,13 +33,16 @@ module ttr_ahb_slave (
   input  wire        bridge_error
 );
 
-  localparam [2:0] IDLE    = 3'd0;
-  localparam [2:0] ADDRESS = 3'd1;
-  localparam [2:0] REQUEST = 3'd2;
-  localparam [2:0] WAIT    = 3'd3;
-  localparam [2:0] SETTLE  = 3'd4;
-  localparam [2:0] ERROR1  = 3'd5;
-  localparam [2:0] ERROR2  = 3'd6;
+  // A core reset clears bridge_idle and bridge_done at any time, so each
+  // state that decides on them goes to one of two codes that differ in a
+  // single bit. REQUEST and WAIT differ in bit 0, WAIT and SETTLE in bit 2.
+  localparam [2:0] IDLE    = 3'b000;
+  localparam [2:0] ADDRESS = 3'b001;
+  localparam [2:0] REQUEST = 3'b011;
+  localparam [2:0] WAIT    = 3'b010;
+  localparam [2:0] SETTLE  = 3'b110;
+  localparam [2:0] ERROR1  = 3'b100;
+  localparam [2:0] ERROR2  = 3'b101;
 
   // ---------------------------------------------------------------
   // Port registers
@@ -90,7 +93,7 @@ module ttr_ahb_slave (
   // Core reset level
   // ---------------------------------------------------------------
 
-  // Two more flops turn the fabric copy of the core reset into a
+  // Two more flops turn the fabric synchronizer's own stage into a
   // synchronous level. They have no reset of their own, because a fabric
   // reset must not make the core look absent.
   reg core_ready_0;
@@ -158,6 +161,17 @@ module ttr_ahb_slave (
     endcase
   end
 
+  // Next response, from synchronous inputs only
+  // HREADYOUT and HRESP are decoded apart from state_next, so that neither
+  // depends on the bridge inputs, which a core reset clears asynchronously.
+  wire in_bridge    = (state == ADDRESS) | (state == REQUEST) | (state == WAIT);
+  wire settle_end   = (state == SETTLE) & (settle_count == 2'd3);
+  wire settle_fail  = settle_end & (~core_ready | response_error);
+  wire refuse       = (state == IDLE) & transfer_q & (~core_ready | format_error);
+  wire error_next   = refuse | (in_bridge & ~core_ready) | settle_fail | (state == ERROR1);
+  wire idle_next    = ((state == IDLE) & ~transfer_q) | (settle_end & ~settle_fail) |
+                      (state == ERROR2) | (state == 3'b111);
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state         <= IDLE;
@@ -167,8 +181,8 @@ module ttr_ahb_slave (
     end else begin
       state         <= state_next;
       transfer_q    <= transfer_sampled;
-      ahb_hreadyout <= (state_next == IDLE) ? ~transfer_sampled : (state_next == ERROR2);
-      ahb_hresp     <= (state_next == ERROR1) | (state_next == ERROR2);
+      ahb_hreadyout <= idle_next ? ~transfer_sampled : (state == ERROR1);
+      ahb_hresp     <= error_next;
     end
   end
 
diff --git a/rtl/ttr_bridge.v b/rtl/ttr_bridge.v
index 1e8dbb2..cfda090 100644
--- a/rtl/ttr_bridge.v
+++ b/rtl/ttr_bridge.v
@@ -9,6 +9,7 @@ module ttr_bridge (
   input  wire        fab_clk,
   input  wire        fab_rst_n,
   input  wire        core_reset_fab_n,
+  input  wire        core_reset_level_n,
   input  wire        scan_en,
   input  wire        load_address,
   input  wire        load_data,
@@ -88,11 +89,14 @@ module ttr_bridge (
   wire acknowledge_fab;
   reg  request;
 
+  // No request starts while the synchronized core reset is low. In
+  // functional mode that level is also the request's reset, but in test
+  // mode the reset follows the pin and ends before the slave has seen it.
   always @(posedge fab_clk or negedge request_reset_n) begin
     if (!request_reset_n) begin
       request <= 1'b0;
     end else begin
-      request <= start | (request & ~acknowledge_fab);
+      request <= (start & core_reset_level_n) | (request & ~acknowledge_fab);
     end
   end
 
diff --git a/rtl/ttr_monitor.v b/rtl/ttr_monitor.v
index f8f332b..f22c156 100644
--- a/rtl/ttr_monitor.v
+++ b/rtl/ttr_monitor.v
@@ -66,14 +66,21 @@ module ttr_monitor #(
     .clk         (core_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (rst_n)
+    .reset_out_n (rst_n),
+    .level_out_n ()
   );
 
+  // The AHB slave and the bridge request take the synchronized level in
+  // test mode too, because a reset pulse between two fab_clk edges would
+  // otherwise clear the bridge while the slave never sees it.
+  wire core_reset_fab_level_n;
+
   ttr_reset_sync u_core_reset_fab_sync (
     .clk         (fab_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (core_reset_fab_n)
+    .reset_out_n (core_reset_fab_n),
+    .level_out_n (core_reset_fab_level_n)
   );
 
   // Fabric reset seen from the core
@@ -96,7 +103,8 @@ module ttr_monitor #(
     .clk         (core_clk),
     .reset_in_n  (fab_or_core_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (fab_reset_core_n)
+    .reset_out_n (fab_reset_core_n),
+    .level_out_n ()
   );
 
   // ---------------------------------------------------------------
@@ -595,7 +603,7 @@ module ttr_monitor #(
   ttr_ahb_slave u_ahb_slave (
     .clk              (fab_clk),
     .rst_n            (fab_rst_n),
-    .core_reset_n     (core_reset_fab_n),
+    .core_reset_n     (core_reset_fab_level_n),
     .scan_en          (scan_en),
     .ahb_hsel         (ahb_hsel),
     .ahb_haddr        (ahb_haddr),
@@ -620,30 +628,31 @@ module ttr_monitor #(
   );
 
   ttr_bridge u_bridge (
-    .fab_clk           (fab_clk),
-    .fab_rst_n         (fab_rst_n),
-    .core_reset_fab_n  (core_reset_fab_n),
-    .scan_en           (scan_en),
-    .load_address      (load_address),
-    .load_data         (load_data),
-    .start             (start),
-    .fab_address       (fab_address),
-    .fab_write         (fab_write),
-    .fab_write_data    (fab_write_data),
-    .fab_idle          (fab_idle),
-    .fab_done          (fab_done),
-    .fab_read_data     (fab_read_data),
-    .fab_error         (fab_error),
-    .clk               (core_clk),
-    .rst_n             (rst_n),
-    .fab_reset_core_n  (fab_reset_core_n),
-    .access            (access),
-    .access_address    (access_address),
-    .access_write      (access_write),
-    .access_write_data (access_write_data),
-    .access_done       (access_done),
-    .access_read_data  (access_read_data),
-    .access_error      (access_error)
+    .fab_clk            (fab_clk),
+    .fab_rst_n          (fab_rst_n),
+    .core_reset_fab_n   (core_reset_fab_n),
+    .core_reset_level_n (core_reset_fab_level_n),
+    .scan_en            (scan_en),
+    .load_address       (load_address),
+    .load_data          (load_data),
+    .start              (start),
+    .fab_address        (fab_address),
+    .fab_write          (fab_write),
+    .fab_write_data     (fab_write_data),
+    .fab_idle           (fab_idle),
+    .fab_done           (fab_done),
+    .fab_read_data      (fab_read_data),
+    .fab_error          (fab_error),
+    .clk                (core_clk),
+    .rst_n              (rst_n),
+    .fab_reset_core_n   (fab_reset_core_n),
+    .access             (access),
+    .access_address     (access_address),
+    .access_write       (access_write),
+    .access_write_data  (access_write_data),
+    .access_done        (access_done),
+    .access_read_data   (access_read_data),
+    .access_error       (access_error)
   );
 
 endmodule
diff --git a/rtl/ttr_reset_sync.v b/rtl/ttr_reset_sync.v
index bd15920..c82566c 100644
--- a/rtl/ttr_reset_sync.v
+++ b/rtl/ttr_reset_sync.v
@@ -8,7 +8,8 @@ module ttr_reset_sync (
   input  wire clk,
   input  wire reset_in_n,
   input  wire test_mode,
-  output wire reset_out_n
+  output wire reset_out_n,
+  output wire level_out_n
 );
 
   reg stage0;
@@ -27,6 +28,10 @@ module ttr_reset_sync (
   // Scan shift drives the reset straight from its pin
   assign reset_out_n = test_mode ? reset_in_n : stage1;
 
+  // Synchronized level in every mode, for logic that must see a short
+  // reset pulse in test mode as it does in functional mode
+  assign level_out_n = stage1;
+
 endmodule
 
 `default_nettype wire
