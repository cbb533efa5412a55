diff --git a/rtl/axi_slave.sv b/rtl/axi_slave.sv
index 0d0b0c9..33a0f47 100644
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -54,7 +54,8 @@ module axi_slave
   input  logic [STREAMS-1:0]     st_refused,
   input  logic [STREAMS-1:0]     st_replaying,
   input  logic [8*STREAMS-1:0]   st_drops,
-  input  logic [F_W*STREAMS-1:0] st_freq
+  input  logic [F_W*STREAMS-1:0] st_freq,
+  input  logic [8*STREAMS-1:0]   st_replays
 );
 
   // register map (byte addresses)
@@ -312,8 +313,8 @@ module axi_slave
     end
     for (int stream = 0; stream < STREAMS; stream++) begin
       if (raddr_q == ADDR_STATUS + 12'(16 * stream)) begin
-        read_value = {16'd0, st_drops[8*stream +: 8], 5'd0, st_replaying[stream],
-                      st_refused[stream], st_overflow[stream]};
+        read_value = {8'd0, st_replays[8*stream +: 8], st_drops[8*stream +: 8], 5'd0,
+                      st_replaying[stream], st_refused[stream], st_overflow[stream]};
         read_mapped = 1'b1;
       end
       if (raddr_q == ADDR_FREQ + 12'(16 * stream)) begin
diff --git a/rtl/status_regs.sv b/rtl/status_regs.sv
index ec45a89..5592834 100644
--- a/rtl/status_regs.sv
+++ b/rtl/status_regs.sv
@@ -1,8 +1,11 @@
-// Copies of the readers' status beside the register block, read on clk_cfg
+// Copies of the readers' status beside the register block, read on clk_cfg, and the
+// count of replays that each stream has started
 module status_regs
   import tr_pkg::*;
 (
   input  logic                   clk,
+  input  logic                   rst_n,
+  input  logic [STREAMS-1:0]     clear,
   input  logic [STREAMS-1:0]     overflow_in,
   input  logic [STREAMS-1:0]     refused_in,
   input  logic [STREAMS-1:0]     replaying_in,
@@ -12,9 +15,14 @@ module status_regs
   output logic [STREAMS-1:0]     refused,
   output logic [STREAMS-1:0]     replaying,
   output logic [8*STREAMS-1:0]   drops,
-  output logic [F_W*STREAMS-1:0] freq
+  output logic [F_W*STREAMS-1:0] freq,
+  output logic [8*STREAMS-1:0]   replays
 );
 
+  logic [STREAMS-1:0] clear_q;
+  logic [STREAMS-1:0] clear_qq;
+  logic [STREAMS-1:0] rise;
+
   always_ff @(posedge clk) begin
     overflow <= overflow_in;
     refused <= refused_in;
@@ -23,4 +31,28 @@ module status_regs
     freq <= freq_in;
   end
 
+  // Replay counts
+  // The clear is delayed by two cycles, one for the partition's own register of
+  // st_clear and one for the copies above, so that ST_S shows the count and the
+  // sticky bits cleared in the same cycle. A rise in the cycle of the clear is kept.
+  assign rise = replaying_in & ~replaying;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_q <= '0;
+      clear_qq <= '0;
+      replays <= '0;
+    end else begin
+      clear_q <= clear;
+      clear_qq <= clear_q;
+      for (int stream = 0; stream < STREAMS; stream++) begin
+        if (clear_qq[stream]) begin
+          replays[8*stream +: 8] <= {7'd0, rise[stream]};
+        end else if (rise[stream] && replays[8*stream +: 8] != 8'hff) begin
+          replays[8*stream +: 8] <= replays[8*stream +: 8] + 8'd1;
+        end
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/tr_top.sv b/rtl/tr_top.sv
index 923ffa3..16c5974 100644
--- a/rtl/tr_top.sv
+++ b/rtl/tr_top.sv
@@ -114,6 +114,7 @@ module tr_top
   logic [STREAMS-1:0]     status_replaying;
   logic [8*STREAMS-1:0]   status_drops;
   logic [F_W*STREAMS-1:0] status_freq;
+  logic [8*STREAMS-1:0]   status_replays;
 
   // reset synchronizers
   reset_sync u_core_reset_sync (
@@ -269,7 +270,8 @@ module tr_top
     .st_refused    (status_refused),
     .st_replaying  (status_replaying),
     .st_drops      (status_drops),
-    .st_freq       (status_freq)
+    .st_freq       (status_freq),
+    .st_replays    (status_replays)
   );
 
   cfg_core_link u_link (
@@ -314,6 +316,8 @@ module tr_top
 
   status_regs u_status (
     .clk          (clk_core),
+    .rst_n        (core_rst_local_n),
+    .clear        (status_clear),
     .overflow_in  (st_overflow),
     .refused_in   (st_refused),
     .replaying_in (st_replaying),
@@ -323,7 +327,8 @@ module tr_top
     .refused      (status_refused),
     .replaying    (status_replaying),
     .drops        (status_drops),
-    .freq         (status_freq)
+    .freq         (status_freq),
+    .replays      (status_replays)
   );
 
   passthrough u_passthrough (
