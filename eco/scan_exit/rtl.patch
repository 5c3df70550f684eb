diff --git a/rtl/opn.sv b/rtl/opn.sv
index da548ae..870e7fc 100644
--- a/rtl/opn.sv
+++ b/rtl/opn.sv
@@ -107,14 +107,18 @@ module opn
 );
 
 
-  // Core reset
+  // Core reset, and test mode held until the reset has passed its
+  // synchronizer, which keeps the SRAMs still when test mode ends
   logic core_rst;
+  logic core_test_hold;
 
   opn_reset_sync u_core_reset (
     .clk      (clk),
     .rst_n_in (rst_n),
     .test_mode(test_mode),
-    .rst      (core_rst)
+    .rst      (core_rst),
+    .test_hold(core_test_hold),
+    .test_after()
   );
 
   // Register the sequencer strobe
@@ -154,8 +158,8 @@ module opn
     .ctl_write     (ctl_write),
     .ctl_addr      (ctl_addr),
     .ctl_wdata     (ctl_wdata),
-    .ctl_ack       (ctl_ack),
-    .ctl_err       (ctl_err),
+    .ctl_ack_out   (ctl_ack),
+    .ctl_err_out   (ctl_err),
     .ctl_rdata     (ctl_rdata),
     .ctl_irq       (ctl_irq),
     .acc_valid     (acc_valid),
@@ -187,7 +191,7 @@ module opn
     ) u_table (
       .clk         (clk),
       .core_rst    (core_rst),
-      .test_mode   (test_mode),
+      .test_mode   (core_test_hold),
       .scan_en     (scan_en),
       .seq_q       (seq_q),
       .acc_valid   (acc_valid),
diff --git a/rtl/opn_ctl.sv b/rtl/opn_ctl.sv
index 7a946ba..3e8813c 100644
--- a/rtl/opn_ctl.sv
+++ b/rtl/opn_ctl.sv
@@ -14,8 +14,8 @@ module opn_ctl
   input  logic                             ctl_write,
   input  logic [11:0]                      ctl_addr,
   input  logic [31:0]                      ctl_wdata,
-  output logic                             ctl_ack,
-  output logic                             ctl_err,
+  output logic                             ctl_ack_out,
+  output logic                             ctl_err_out,
   output logic [31:0]                      ctl_rdata,
   output logic                             ctl_irq,
 
@@ -84,6 +84,11 @@ module opn_ctl
   logic [31:0] request_wdata;
   logic        ack_seen;
   logic [FLAG_BITS-1:0] flags_seen;
+  logic        ctl_test_hold;
+  logic        ctl_test_after;
+  logic        quiet;
+  logic        ctl_ack;
+  logic        ctl_err;
 
   // Core clock domain
   logic        port_request_rst;
@@ -123,7 +128,9 @@ module opn_ctl
     .clk       (ctl_clk),
     .rst_n_in  (ctl_rst_n),
     .test_mode (test_mode),
-    .rst       (pin_rst)
+    .rst       (pin_rst),
+    .test_hold (ctl_test_hold),
+    .test_after(ctl_test_after)
   );
 
   // The control reset reaches the core half only through this half, so that
@@ -224,6 +231,15 @@ module opn_ctl
     end
   end
 
+  // When test mode ends together with the control reset, the port registers
+  // hold shifted values until the reset has cleared them, which takes up to
+  // two edges. While the control reset acts, keep the acknowledge, the
+  // refusal and the interrupt low from the end of test mode while test mode
+  // is held, and one edge longer.
+  assign quiet = ((ctl_test_hold & ~test_mode) | ctl_test_after) & ctl_rst;
+  assign ctl_ack_out = ctl_ack & ~quiet;
+  assign ctl_err_out = ctl_err & ~quiet;
+
   // Status synchronizers
   for (genvar flag = 0; flag < FLAG_BITS; flag++) begin : g_flag_sync
     opn_sync u_sync (
@@ -234,7 +250,7 @@ module opn_ctl
     );
   end
 
-  assign ctl_irq = |flags_seen;
+  assign ctl_irq = |flags_seen & ~quiet;
 
   // Core clock side
 
diff --git a/rtl/opn_reset_sync.sv b/rtl/opn_reset_sync.sv
index 716bcab..653642d 100644
--- a/rtl/opn_reset_sync.sv
+++ b/rtl/opn_reset_sync.sv
@@ -4,11 +4,15 @@ module opn_reset_sync (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic test_hold,
+  output logic test_after
 );
 
   logic stage1_n;
   logic stage2_n;
+  logic held;
+  logic after;
 
   // Sample the pin on two edges
   always_ff @(posedge clk) begin
@@ -16,7 +20,22 @@ module opn_reset_sync (
     stage2_n <= stage1_n;
   end
 
-  // Let the pin act directly in test mode
-  assign rst = test_mode ? ~rst_n_in : ~stage2_n;
+  // Hold test mode after it ends, until the synchronizer gives the reset
+  // that the pin gives: at the edge where the first stage holds the reset,
+  // whose value the second stage takes at that edge, or, with the pin high,
+  // at an edge where both stages hold it high and test mode ended an edge
+  // earlier. A shifted first stage that holds the reset ends the hold at the
+  // first edge too, and the second stage takes the reset from it. Neither
+  // register has a reset or an enable, and neither sits in a scan chain.
+  always_ff @(posedge clk) begin
+    held <= test_mode | (held & stage1_n & ~(after & stage2_n & rst_n_in));
+    after <= held & ~test_mode;
+  end
+
+  assign test_hold = test_mode | held;
+  assign test_after = after;
+
+  // Let the pin act directly in test mode and while test mode is held
+  assign rst = test_hold ? ~rst_n_in : ~stage2_n;
 
 endmodule
