diff -ru a/rtl/top/fpi_clock_reset.sv b/rtl/top/fpi_clock_reset.sv
--- a/rtl/top/fpi_clock_reset.sv
+++ b/rtl/top/fpi_clock_reset.sv
@@ -30,6 +30,10 @@
   logic       core_delayed;
   logic [3:0] release_count;
   logic       release_q;
+  logic       pcs_rst_seen_n;
+  logic       pcs_rst_quarter_q_n;
+  logic       core_rst_seen_n;
+  logic       core_rst_pcs_q_n;
 
   // Synchronize the reset pins
   fpi_reset_sync u_core_reset (
@@ -154,22 +158,66 @@
   end
 
   // Tell each side of the buffer of the other side's reset
+  // A synchronizer clears at once when its pin falls. The register behind it
+  // hands the news on at an edge of the receiving clock, since the receiving
+  // side takes it into registers that the other side's reset does not clear.
   fpi_reset_sync u_pcs_to_quarter (
     .clk      (clk_quarter),
     .rst_n    (rst_pcs_n),
     .test_mode(test_mode),
     .d        (1'b1),
-    .q        (pcs_rst_in_quarter_n)
+    .q        (pcs_rst_seen_n)
   );
 
+  always_ff @(posedge clk_quarter) begin
+    pcs_rst_quarter_q_n <= pcs_rst_seen_n;
+  end
+
+  assign pcs_rst_in_quarter_n = pcs_rst_quarter_q_n;
+
   fpi_reset_sync u_core_to_pcs (
     .clk      (clk_pcs),
     .rst_n    (rst_core_n),
     .test_mode(test_mode),
     .d        (1'b1),
-    .q        (core_rst_in_pcs_n)
+    .q        (core_rst_seen_n)
   );
 
+  always_ff @(posedge clk_pcs) begin
+    core_rst_pcs_q_n <= core_rst_seen_n;
+  end
+
+  assign core_rst_in_pcs_n = core_rst_pcs_q_n;
+
+  // Check that the read side's copy of the PCS reset changes only at a
+  // rising edge of clk_quarter. It is compared at each core edge with its
+  // value at the last one, and may differ only when clk_quarter rose in
+  // between, which the toggle shows. A change within one core cycle after a
+  // quarter edge passes unseen. The check waits for the quarter logic's
+  // release in both cycles, since these flops have no reset; they feed only
+  // the assertion, so synthesis removes them.
+  logic quarter_toggle_q;
+  logic quarter_toggle_last_q;
+  logic pcs_rst_last_q_n;
+  logic release_last_q;
+
+  always_ff @(posedge clk_quarter) begin
+    quarter_toggle_q <= !quarter_toggle_q;
+  end
+
+  always_ff @(posedge clk_core) begin
+    quarter_toggle_last_q <= quarter_toggle_q;
+    pcs_rst_last_q_n <= pcs_rst_in_quarter_n;
+    release_last_q <= release_q;
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core_sync_n && release_q && release_last_q && pcs_rst_in_quarter_n != pcs_rst_last_q_n) begin
+      pcs_reset_at_quarter_edge: assert (quarter_toggle_q != quarter_toggle_last_q)
+        else $error("the read side's copy of the PCS reset changed between quarter edges");
+    end
+  end
+
   // Tell the register port that the register block is out of reset
   // The chain clears from the pin, because the half clock stops while
   // rst_core_n is low and no half register could report the reset.
diff -ru a/rtl/top/fpi_regs.sv b/rtl/top/fpi_regs.sv
--- a/rtl/top/fpi_regs.sv
+++ b/rtl/top/fpi_regs.sv
@@ -76,6 +76,9 @@
   logic        frame_parity_q;
   logic        overflow_parity_q;
   logic        underrun_lsb_q;
+  logic        crc_lsb_q;
+  logic        frame_lsb_q;
+  logic        overflow_lsb_q;
 
   logic [4:0]  status_q;
   logic [4:0]  status_set;
@@ -149,11 +152,17 @@
   // every event. A count steps at most once per clk_pcs or clk_quarter
   // cycle, both longer than a half cycle, so no step is missed here. These
   // flops have no reset and follow the counts through a core reset, so that
-  // leaving reset sets no flag.
+  // leaving reset sets no flag. The PCS counts' parity is compared one half
+  // cycle behind the synchronizers: the read side's copy of a PCS reset
+  // arrives at a quarter edge, at most two quarter edges after the pin
+  // falls, and so reaches the flags before the counts' return to 0 does.
   always_ff @(posedge clk_half) begin
-    crc_parity_q <= crc_errors[0];
-    frame_parity_q <= frame_errors[0];
-    overflow_parity_q <= overflows[0];
+    crc_lsb_q <= crc_errors[0];
+    frame_lsb_q <= frame_errors[0];
+    overflow_lsb_q <= overflows[0];
+    crc_parity_q <= crc_lsb_q;
+    frame_parity_q <= frame_lsb_q;
+    overflow_parity_q <= overflow_lsb_q;
     underrun_lsb_q <= underruns[0];
   end
 
@@ -169,9 +178,9 @@
   // A PCS reset clears the counts, which is no event, so the PCS flags
   // ignore changes while that reset is seen here.
   assign status_set[0] = underruns[0] ^ underrun_lsb_q;
-  assign status_set[1] = pcs_rst_in_quarter_n && (overflows[0] ^ overflow_parity_q);
-  assign status_set[2] = pcs_rst_in_quarter_n && (crc_errors[0] ^ crc_parity_q);
-  assign status_set[3] = pcs_rst_in_quarter_n && (frame_errors[0] ^ frame_parity_q);
+  assign status_set[1] = pcs_rst_in_quarter_n && (overflow_lsb_q ^ overflow_parity_q);
+  assign status_set[2] = pcs_rst_in_quarter_n && (crc_lsb_q ^ crc_parity_q);
+  assign status_set[3] = pcs_rst_in_quarter_n && (frame_lsb_q ^ frame_parity_q);
   assign status_set[4] = coef_refused;
 
   assign status_clear = (write && (access_addr == ADDR_STATUS)) ? access_wdata[4:0] : 5'd0;
diff -ru a/rtl/top/fpi_skew_loop.sv b/rtl/top/fpi_skew_loop.sv
--- a/rtl/top/fpi_skew_loop.sv
+++ b/rtl/top/fpi_skew_loop.sv
@@ -29,6 +29,7 @@
 
   logic signed [15:0] error_q;
   logic signed [15:0] step_q;
+  logic               step_enable_q;
   logic signed [20:0] acc_sum;
   logic signed [19:0] acc_q;
 
@@ -65,6 +66,16 @@
     step_q <= product[23:8];
   end
 
+  // Take the enable on the edge that scales the error word, so that each
+  // step uses the enable and the gain of one SKEW_CTRL value
+  always_ff @(posedge clk_half) begin
+    if (!rst_half_sync_n) begin
+      step_enable_q <= 1'b0;
+    end else begin
+      step_enable_q <= enable;
+    end
+  end
+
   // Integrate at the end of the quarter period
   // Each error word is held for two half cycles, so the add runs on one
   // half edge in two and takes every word once. A load is the last choice,
@@ -77,7 +88,7 @@
       acc_q <= 20'sd0;
     end else if (load) begin
       acc_q <= {load_value, 4'b0000};
-    end else if (half_phase && enable) begin
+    end else if (half_phase && step_enable_q) begin
       if (acc_sum[20] != acc_sum[19]) begin
         acc_q <= acc_sum[20] ? 20'h80000 : 20'h7ffff;
       end else begin
