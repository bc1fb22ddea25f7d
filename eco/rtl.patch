diff -ru a/rtl/top/fpi_regs.sv b/rtl/top/fpi_regs.sv
--- a/rtl/top/fpi_regs.sv
+++ b/rtl/top/fpi_regs.sv
@@ -27,6 +27,8 @@
   input  logic [15:0] frames_gray,
   output logic        skew_enable,
   output logic [7:0]  skew_gain,
+  output logic        skew_load,
+  output logic [15:0] skew_load_value,
   input  logic [19:0] skew_acc,
   input  logic [15:0] skew_err,
   input  logic [55:0] trim_b,
@@ -55,6 +57,7 @@
   localparam logic [11:0] ADDR_DROPPED_WORDS = 12'h013;
   localparam logic [11:0] ADDR_UNDERRUNS = 12'h014;
   localparam logic [11:0] ADDR_FRAMES = 12'h015;
+  localparam logic [11:0] ADDR_SKEW_LOAD = 12'h016;
 
   localparam logic [31:0] BLOCK_ID = 32'h4650_4901;
 
@@ -239,6 +242,10 @@
   assign skew_gain = skew_gain_q;
   assign trim_a = trim_a_q;
 
+  // Load the skew integrator on the edge that writes SKEW_LOAD
+  assign skew_load = write && (access_addr == ADDR_SKEW_LOAD);
+  assign skew_load_value = access_wdata;
+
   // Write a coefficient into one lane's shadow bank
   always_ff @(posedge clk_half) begin
     if (!rst_half_sync_n) begin
diff -ru a/rtl/top/fpi_skew_loop.sv b/rtl/top/fpi_skew_loop.sv
--- a/rtl/top/fpi_skew_loop.sv
+++ b/rtl/top/fpi_skew_loop.sv
@@ -8,6 +8,8 @@
   input  logic [15:0] dac_skew_err,
   input  logic        enable,
   input  logic [7:0]  gain,
+  input  logic        load,
+  input  logic [15:0] load_value,
   output logic [15:0] skew_err,
   output logic [19:0] skew_acc,
   output logic [55:0] trim_coef
@@ -65,12 +67,16 @@
 
   // Integrate at the end of the quarter period
   // Each error word is held for two half cycles, so the add runs on one
-  // half edge in two and takes every word once.
+  // half edge in two and takes every word once. A load is the last choice,
+  // after the clamp, so it holds exactly at either limit and wins over a
+  // step on its edge.
   assign acc_sum = 21'(acc_q) + 21'(step_q);
 
   always_ff @(posedge clk_half) begin
     if (!rst_half_sync_n) begin
       acc_q <= 20'sd0;
+    end else if (load) begin
+      acc_q <= {load_value, 4'b0000};
     end else if (half_phase && enable) begin
       if (acc_sum[20] != acc_sum[19]) begin
         acc_q <= acc_sum[20] ? 20'h80000 : 20'h7ffff;
diff -ru a/rtl/top/peregrine_fpi.sv b/rtl/top/peregrine_fpi.sv
--- a/rtl/top/peregrine_fpi.sv
+++ b/rtl/top/peregrine_fpi.sv
@@ -75,6 +75,8 @@
   logic [8:0]       fill_target;
   logic             skew_enable;
   logic [7:0]       skew_gain;
+  logic             skew_load;
+  logic [15:0]      skew_load_value;
   logic [19:0]      skew_acc;
   logic [15:0]      skew_err;
   logic [55:0]      trim_a;
@@ -198,6 +200,8 @@
     .frames_gray         (frames_gray),
     .skew_enable         (skew_enable),
     .skew_gain           (skew_gain),
+    .skew_load           (skew_load),
+    .skew_load_value     (skew_load_value),
     .skew_acc            (skew_acc),
     .skew_err            (skew_err),
     .trim_b              (trim_b),
@@ -213,6 +217,8 @@
     .dac_skew_err   (dac_skew_err),
     .enable         (skew_enable),
     .gain           (skew_gain),
+    .load           (skew_load),
+    .load_value     (skew_load_value),
     .skew_err       (skew_err),
     .skew_acc       (skew_acc),
     .trim_coef      (trim_b)
