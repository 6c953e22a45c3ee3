--- a/rtl/qujing_slh.sv
+++ b/rtl/qujing_slh.sv
@@ -59,6 +59,7 @@
   logic rst_ctrl_int_n;
   logic core_in_reset;
   logic test_mode;
+  logic gate_test_enable;
 
   slh_clocks u_clocks (
     .clk_core       (clk_core),
@@ -73,7 +74,8 @@
     .rst_core_int_n (rst_n),
     .rst_ctrl_int_n (rst_ctrl_int_n),
     .core_in_reset  (core_in_reset),
-    .test_mode      (test_mode)
+    .test_mode      (test_mode),
+    .gate_test_enable (gate_test_enable)
   );
 
   // REGISTER FILE
@@ -169,7 +171,7 @@
   slh_command u_command (
     .clk                   (clk_core),
     .rst_n                 (rst_n),
-    .test_mode             (test_mode),
+    .test_mode             (gate_test_enable),
     .cmd_valid             (cmd_valid),
     .cmd_opcode            (cmd_opcode),
     .cmd_set               (cmd_set),
@@ -228,7 +230,8 @@
   slh_stream_in u_stream_in (
     .clk           (clk_core),
     .rst_n         (rst_n),
-    .test_mode     (test_mode),
+    .test_mode     (gate_test_enable),
+    .sram_test_mode (test_mode),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tkeep  (s_axis_tkeep),
     .s_axis_tlast  (s_axis_tlast),
@@ -256,7 +259,8 @@
   slh_stream_out u_stream_out (
     .clk           (clk_core),
     .rst_n         (rst_n),
-    .test_mode     (test_mode),
+    .test_mode     (gate_test_enable),
+    .sram_test_mode (test_mode),
     .item_push         (item_push),
     .item_push_slice   (item_push_slice),
     .item_source_slice (item_source_slice),
@@ -281,7 +285,7 @@
   slh_entropy u_entropy (
     .clk        (clk_core),
     .rst_n      (rst_n),
-    .test_mode  (test_mode),
+    .test_mode  (gate_test_enable),
     .ent_data   (ent_data),
     .ent_valid  (ent_valid),
     .ent_ready  (ent_ready),
@@ -304,7 +308,7 @@
   slh_seed_store u_seeds (
     .clk            (clk_core),
     .rst_n          (rst_n),
-    .test_mode      (test_mode),
+    .test_mode      (gate_test_enable),
     .set            (set),
     .load_start     (seeds_start),
     .load_public    (seeds_public),
@@ -349,7 +353,7 @@
   slh_ring u_ring (
     .clk          (clk_core),
     .rst_n        (rst_n),
-    .test_mode    (test_mode),
+    .test_mode    (gate_test_enable),
     .issue_next   (issue_next),
     .start_valid  (start_valid),
     .start_block  (start_block),
@@ -382,7 +386,7 @@
   slh_masked_keccak u_masked (
     .clk        (clk_core),
     .rst_n      (rst_n),
-    .test_mode  (test_mode),
+    .test_mode  (gate_test_enable),
     .in_valid   (in_valid),
     .in_ready   (in_ready),
     .in_share0  (in_share0),
@@ -435,7 +439,7 @@
   slh_keygen u_keygen (
     .clk              (clk_core),
     .rst_n            (rst_n),
-    .test_mode        (test_mode),
+    .test_mode        (gate_test_enable),
     .start            (keygen_start),
     .set              (set),
     .layer            (layer),
@@ -461,7 +465,7 @@
   slh_sign u_sign (
     .clk                (clk_core),
     .rst_n              (rst_n),
-    .test_mode          (test_mode),
+    .test_mode          (gate_test_enable),
     .start              (sign_start),
     .opcode             (opcode),
     .set                (set),
@@ -497,7 +501,7 @@
   slh_verify u_verify (
     .clk                (clk_core),
     .rst_n              (rst_n),
-    .test_mode          (test_mode),
+    .test_mode          (gate_test_enable),
     .start              (verify_start),
     .opcode             (opcode),
     .set                (set),
@@ -584,7 +588,7 @@
   slh_arbiter u_arbiter (
     .clk                 (clk_core),
     .rst_n               (rst_n),
-    .test_mode           (test_mode),
+    .test_mode           (gate_test_enable),
     .set                 (set),
     .ring_valid          (ring_valid),
     .ring_job            (ring_job),
@@ -636,7 +640,7 @@
   slh_addr u_addr (
     .clk                 (clk_core),
     .rst_n               (rst_n),
-    .test_mode           (test_mode),
+    .test_mode           (gate_test_enable),
     .set                 (set),
     .pk_seed             (pk_seed),
     .pk_root             (pk_root),
--- a/rtl/slh_clocks.sv
+++ b/rtl/slh_clocks.sv
@@ -12,7 +12,8 @@
   output logic        rst_core_int_n,
   output logic        rst_ctrl_int_n,
   output logic        core_in_reset,
-  output logic        test_mode
+  output logic        test_mode,
+  output logic        gate_test_enable
 );
 
   localparam int CHAINS = 16;
@@ -104,6 +105,11 @@
   assign wiping = ~wiped_noscan_q;
   assign scan_enable_int = scan_mode & (wiping | (scan_en & wiped_noscan_q));
 
+  // The register banks' gates open on the scan enable, so that they are
+  // clocked through the wipe and the shift and follow their own enables in
+  // a capture cycle.
+  assign gate_test_enable = scan_enable_int;
+
   // SCAN ENABLE AND CHAIN ENDS
   // The outputs of these cells feed nothing here. The layout flow connects
   // every scan flop's SE pin to the buffer and stitches each chain's head and
--- a/rtl/slh_stream_in.sv
+++ b/rtl/slh_stream_in.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        sram_test_mode,
 
   // AXI4-STREAM SLAVE
   input  logic [63:0] s_axis_tdata,
@@ -89,7 +90,7 @@
   // STREAM BUFFERS
   slh_sram_256x64 u_in0 (
     .clk       (clk),
-    .test_mode (test_mode),
+    .test_mode (sram_test_mode),
     .enable    (mem_enable),
     .write     (mem_write),
     .addr      (mem_addr),
@@ -99,7 +100,7 @@
 
   slh_sram_256x64 u_in1 (
     .clk       (clk),
-    .test_mode (test_mode),
+    .test_mode (sram_test_mode),
     .enable    (mem_enable),
     .write     (mem_write),
     .addr      (mem_addr),
--- a/rtl/slh_stream_out.sv
+++ b/rtl/slh_stream_out.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         test_mode,
+  input  logic         sram_test_mode,
 
   // ITEM PUSH
   input  logic         item_push,
@@ -167,7 +168,7 @@
   // STREAM BUFFERS
   slh_sram_256x64 u_out0 (
     .clk       (clk),
-    .test_mode (test_mode),
+    .test_mode (sram_test_mode),
     .enable    (mem_enable),
     .write     (mem_write),
     .addr      (mem_addr),
@@ -177,7 +178,7 @@
 
   slh_sram_256x64 u_out1 (
     .clk       (clk),
-    .test_mode (test_mode),
+    .test_mode (sram_test_mode),
     .enable    (mem_enable),
     .write     (mem_write),
     .addr      (mem_addr),
