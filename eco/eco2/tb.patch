diff -ru a/tb/peregrine_fpi_tb.sv b/tb/peregrine_fpi_tb.sv
--- a/tb/peregrine_fpi_tb.sv
+++ b/tb/peregrine_fpi_tb.sv
@@ -166,6 +166,11 @@
     core_edge_ns[int'(core_cycle & RMASK)] = $realtime;
   end
 
+  // A test may stretch one clk_ctrl half cycle by this much, to move the
+  // control clock against clk_quarter: in some runs the two clocks' periods
+  // are in a ratio of small integers, which leaves few phases to choose from.
+  real ctrl_shift = 0.0;
+
   task automatic start_clocks();
     real pcs_offset;
     real ctrl_offset;
@@ -190,7 +195,10 @@
       begin
         #(ctrl_offset);
         forever begin
-          #(ctrl_period / 2.0);
+          real half_period;
+          half_period = ctrl_period / 2.0 + ctrl_shift;
+          ctrl_shift = 0.0;
+          #(half_period);
           clk_ctrl = ~clk_ctrl;
         end
       end
@@ -791,6 +799,8 @@
   longint first_read_cycle = -1;
   real transition_until_ns = -FAR;
   int transition_reads = 0;
+  real pcs_notice_until_ns = -FAR;
+  bit pcs_notice_underrun = 1'b0;
   real start_due_ns = FAR;
   int target_model = TARGET_RESET;
   int target_low = TARGET_RESET;
@@ -829,10 +839,16 @@
     ep_reads = 0;
     frame_commit_ns.delete();
     frame_words.delete();
+    // The read side learns of a PCS reset at the first or second quarter edge
+    // after the pin falls and reads on until then, so a read that starts in
+    // that window is still followed by an underrun. read_event counts it.
+    pcs_notice_until_ns = -FAR;
     if (by_pcs) begin
       if (reading) underrun_event($realtime, $realtime + 4.0 * quarter_ns + 20.0);
       transition_until_ns = $realtime + 3.5 * quarter_ns;
       transition_reads = 0;
+      pcs_notice_until_ns = $realtime + 2.0 * quarter_ns + 0.5 * core_period;
+      pcs_notice_underrun = reading;
     end
     reading = 1'b0;
     start_due_ns = FAR;
@@ -869,6 +885,13 @@
     end
     if (now < transition_until_ns) begin
       transition_reads++;
+      if (now > pcs_notice_until_ns) begin
+        fail($sformatf("the buffer was read at %t, past the second quarter edge after rst_pcs_n fell at %t", now, pcs_fall_ns));
+      end
+      else if (!pcs_notice_underrun) begin
+        pcs_notice_underrun = 1'b1;
+        underrun_event(pcs_fall_ns, pcs_fall_ns + 4.0 * quarter_ns + 20.0);
+      end
       for (int part = 0; part < 4; part++) set_slice(edge_cycle + part, X_UNKNOWN, '0, part);
       x_written_until = edge_cycle + 3;
       return;
@@ -1034,6 +1057,7 @@
   logic [31:0] skew_ctrl_model = '0;
   logic [31:0] skew_ctrl_alternative = '0;
   bit skew_ctrl_uncertain = 1'b0;
+  longint skew_ctrl_abandoned = 0;
   int skew_words_added = 0;
 
   // Integrator preset (release 1.2)
@@ -1054,8 +1078,10 @@
   real rec_ns [$];
   bit rec_on [$];
   longint rec_step [$];
+  int rec_error [$];
 
   bit load_open = 1'b0;
+  bit acc_unknown = 1'b0;
   longint cand_value [$];
   longint cand_klo [$];
   longint cand_khi [$];
@@ -1080,6 +1106,7 @@
     skew_ctrl_model = '0;
     skew_ctrl_uncertain = 1'b0;
     load_open = 1'b0;
+    acc_unknown = 1'b0;
     cand_value.delete();
     cand_klo.delete();
     cand_khi.delete();
@@ -1135,6 +1162,7 @@
     longint value;
     longint bound;
     value = load_acc(word);
+    acc_unknown = 1'b0;
     load_last = loads_total;
     loads_total++;
     id = load_last % LOADS;
@@ -1212,8 +1240,8 @@
   function automatic void abandon_load(logic [15:0] word, longint c_req, bit core_reset);
     int id;
     if (core_reset) return;
-    if (skew_enable_model || load_open) begin
-      bench_fault("a SKEW_LOAD abandoned with the loop enabled or an open load leaves a state the bench does not track");
+    if (skew_enable_model || load_open || acc_unknown) begin
+      bench_fault("a SKEW_LOAD abandoned with the loop enabled or an open integrator leaves a state the bench does not track");
       return;
     end
     load_last = loads_total;
@@ -1249,6 +1277,32 @@
     if (ld_seen[id] < 0) ld_seen[id] = launch;
   endfunction
 
+  // Take a new SKEW_CTRL value, between the request and the acknowledge
+  // Every step uses the enable and the gain of one value, so words captured
+  // after the acknowledge take the new pair. A word in the window whose step
+  // the write changes leaves the integrator unknown until the next load.
+  function automatic void skew_ctrl_written(bit enable, int gain, longint c_req, longint c_ack);
+    bit changed;
+    changed = 1'b0;
+    for (int i = rec_cycle.size() - 1; i >= 0 && rec_cycle[i] > c_req - 4; i--) begin
+      longint step;
+      step = skew_step(rec_error[i], gain);
+      if ((rec_on[i] ? rec_step[i] : 0) != (enable ? step : 0)) changed = 1'b1;
+      if (rec_cycle[i] > c_ack + 4) begin
+        rec_on[i] = enable;
+        rec_step[i] = step;
+      end
+    end
+    skew_enable_model = enable;
+    skew_gain_model = gain;
+    if (!changed || acc_unknown) return;
+    if (load_open) bench_fault("SKEW_CTRL changed the steps while the outcome of a load was open");
+    acc_unknown = 1'b1;
+    for (int i = acc_hist_cycle.size() - 1; i >= 0 && acc_hist_cycle[i] > c_req - 8; i--) acc_hist_value[i] = ACC_OPEN;
+    drop_odd_after(c_req);
+    push_odd_entry(odd_last_taps, 1'b0, c_req, c_req, -1);
+  endfunction
+
   function automatic void skew_quarter_edge(longint edge_cycle);
     int captured;
     int next;
@@ -1262,12 +1316,14 @@
     rec_ns.push_back(core_edge_ns[int'(edge_cycle & RMASK)]);
     rec_on.push_back(skew_enable_model);
     rec_step.push_back(step);
+    rec_error.push_back(captured);
     if (rec_cycle.size() > 200) begin
       repeat (50) begin
         void'(rec_cycle.pop_front());
         void'(rec_ns.pop_front());
         void'(rec_on.pop_front());
         void'(rec_step.pop_front());
+        void'(rec_error.pop_front());
       end
     end
     if (skew_enable_model) begin
@@ -1292,7 +1348,7 @@
     err_hist_cycle.push_back(edge_cycle);
     err_hist_value.push_back(captured);
     acc_hist_cycle.push_back(edge_cycle);
-    acc_hist_value.push_back(load_open ? ACC_OPEN : acc_model);
+    acc_hist_value.push_back(load_open || acc_unknown ? ACC_OPEN : acc_model);
     if (acc_hist_cycle.size() > 600) begin
       repeat (100) begin
         void'(acc_hist_cycle.pop_front());
@@ -1302,7 +1358,7 @@
       end
     end
     if (load_open && cand_value.size() == 1) resolve_load(0, edge_cycle);
-    else if (!load_open && lagrange_taps(acc_model) != odd_last_taps) begin
+    else if (!load_open && !acc_unknown && lagrange_taps(acc_model) != odd_last_taps) begin
       odd_last_taps = lagrange_taps(acc_model);
       push_odd_taps(odd_last_taps, edge_cycle, edge_cycle + 48);
     end
@@ -2043,8 +2099,7 @@
       REG_SKEW_CTRL: begin
         skew_ctrl_model = {16'h0, data[15:8], 7'h0, data[0]};
         skew_ctrl_uncertain = 1'b0;
-        skew_enable_model = data[0];
-        skew_gain_model = int'(data[15:8]);
+        skew_ctrl_written(data[0], int'(data[15:8]), c_req, c_ack);
       end
       REG_SKEW_LOAD: preset_load(data[15:0], t_req, c_req, c_ack);
       default: begin
@@ -2103,7 +2158,7 @@
   endfunction
 
   // An abandoned write may or may not have been carried out
-  function automatic void model_abandon(logic [11:0] addr, logic [31:0] data);
+  function automatic void model_abandon(logic [11:0] addr, logic [31:0] data, longint c_req);
     if (addr == REG_FILL_TARGET) begin
       target_alternative = clamp_target(data);
       target_low = target_alternative < target_model ? target_alternative : target_model;
@@ -2112,6 +2167,7 @@
     else if (addr == REG_SKEW_CTRL) begin
       skew_ctrl_alternative = {16'h0, data[15:8], 7'h0, data[0]};
       skew_ctrl_uncertain = 1'b1;
+      skew_ctrl_abandoned = c_req;
     end
     else if (addr[11:8] == 4'h1 && int'(addr[3:0]) < TAPS && int'(addr[7]) != bank_model) begin
       coef_known[int'(addr[7])][int'(addr[6:4])][int'(addr[3:0])] = 1'b0;
@@ -2157,6 +2213,7 @@
         if (value != skew_ctrl_model && !(skew_ctrl_uncertain && value == skew_ctrl_alternative)) begin
           fail($sformatf("SKEW_CTRL reads 0x%h, expected 0x%h", value, skew_ctrl_model));
         end
+        else if (value != skew_ctrl_model) skew_ctrl_written(value[0], int'(value[15:8]), skew_ctrl_abandoned, c_ack);
         skew_ctrl_model = value;
         skew_ctrl_uncertain = 1'b0;
       end
@@ -2165,7 +2222,7 @@
         acc = value[19:0];
         if (value != {{12{value[19]}}, value[19:0]}) fail($sformatf("SKEW_ACC is not sign-extended from 20 bits: 0x%h", value));
         if (load_open) collapse_load(longint'(acc));
-        else if (!history_holds(acc_hist_cycle, acc_hist_value, c_req - 8, c_ack, longint'(acc))) begin
+        else if (!acc_unknown && !history_holds(acc_hist_cycle, acc_hist_value, c_req - 8, c_ack, longint'(acc))) begin
           string after;
           after = "";
           if (load_last >= 0 && ld_c_ack[load_last % LOADS] > c_req - 4000) begin
@@ -2206,7 +2263,7 @@
           bit found;
           index = int'(addr - REG_TRIM_B0);
           found = 1'b0;
-          if (load_open) bench_fault("TRIM_B read while the outcome of a load with the loop enabled is open");
+          if (load_open || acc_unknown) bench_fault("TRIM_B read while the integrator's value is open");
           for (int i = odd_taps.size() - 1; i >= 0; i--) begin
             if (odd_earliest[i] > c_ack || !odd_known[i]) continue;
             if (value == sign_extend14(odd_taps[i][14*index +: 14])) begin
@@ -2257,6 +2314,9 @@
   event register_done;
   logic [31:0] reg_result_data [256];
   bit reg_result_done [256];
+  bit skew_ctrl_live = 1'b0;
+  longint reg_last_c_req = 0;
+  longint reg_last_c_ack = 0;
 
   task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit done, input bit hold = 1'b0);
@@ -2287,7 +2347,7 @@
       bit quiet;
       wait (reg_requests.size() > 0);
       request = reg_requests.pop_front();
-      quiet = request.we && (request.addr == REG_SKEW_CTRL || request.addr == REG_BANK);
+      quiet = request.we && ((request.addr == REG_SKEW_CTRL && !skew_ctrl_live) || request.addr == REG_BANK);
       if (quiet) begin
         skew_quiet++;
         wait_core(request.addr == REG_BANK ? 64 : 12);
@@ -2295,11 +2355,13 @@
       resets_before = core_resets;
       model_begin(request.we, request.addr, request.data);
       ctrl_transfer(request.we, request.addr, request.data, rdata, done, t_req, t_ack, c_req, c_ack, request.hold);
+      reg_last_c_req = c_req;
+      reg_last_c_ack = c_ack;
       if (done && core_resets != resets_at_ack) model_after_ack(request.we, request.addr, rdata, t_req, t_ack, c_req);
       else if (done && request.we) model_write(request.addr, request.data, t_req, t_ack, c_req, c_ack, resets_at_ack != resets_before);
       else if (done) model_read(request.addr, rdata, t_req, t_ack, c_req, c_ack, resets_at_ack != resets_before);
       else if (request.we && request.addr == REG_SKEW_LOAD) abandon_load(request.data[15:0], c_req, core_resets != resets_before);
-      else if (request.we) model_abandon(request.addr, request.data);
+      else if (request.we) model_abandon(request.addr, request.data, c_req);
       cfg_hold_from = NEVER;
       if (quiet) begin
         wait_core(12);
@@ -3671,6 +3733,113 @@
     check_all_registers();
   endtask
 
+  // Turning the loop on with a new gain
+  // The error is held at 256, so that every step equals the gain, and the
+  // register server writes SKEW_CTRL without zeroing the error around it.
+  // The port carries a request out a fixed number of clk_ctrl and clk_half
+  // edges after the clk_ctrl edge that takes it, so requests taken in every
+  // sixteenth of the quarter period reach the skew loop on both half edges.
+
+  // Quarter edges recorded in a window of core cycles
+  function automatic int quarter_edges(longint low, longint high);
+    int count;
+    count = 0;
+    foreach (rec_cycle[i]) if (rec_cycle[i] > low && rec_cycle[i] < high) count++;
+    return count;
+  endfunction
+
+  // Move clk_ctrl so that a request raised now is taken at the given phase of the quarter period
+  task automatic shift_ctrl_phase(real target);
+    real phase;
+    while (ctrl_busy || ctrl_ack !== 1'b0) @(negedge clk_ctrl);
+    @(negedge clk_ctrl);
+    phase = ($realtime + 1.5 * ctrl_period - rec_ns[rec_ns.size() - 1]) / quarter_ns;
+    ctrl_shift = (target - phase - $floor(target - phase)) * quarter_ns;
+  endtask
+
+  task automatic test_skew_enable();
+    note("skew loop: SKEW_CTRL turns the loop on with gain 100 over gain 7, the request taken in each sixteenth of the quarter period");
+    skew_mode = SKEW_CONSTANT;
+    skew_constant = 256;
+    skew_ctrl_live = 1'b1;
+    for (int i = 0; i < 16; i++) begin
+      real target;
+      real captured;
+      real phase;
+      longint write_req;
+      longint write_ack;
+      longint last_req;
+      longint last_ack;
+      longint reads [3];
+      string range;
+
+      // Stop the loop with gain 7 and clear the integrator
+      loop_enable(1'b0, 7);
+      write_load(16'h0000);
+      check_acc_exact(0, "after SKEW_CTRL = 0x0000_0700 and a load of 0");
+
+      // Turn it on with the request taken at the chosen phase
+      target = (real'(i) + 0.5) / 16.0;
+      shift_ctrl_phase(target);
+      fork
+        loop_enable(1'b1, 100);
+        begin
+          wait (ctrl_req);
+          @(posedge clk_ctrl);
+          captured = $realtime;
+        end
+      join
+      write_req = reg_last_c_req;
+      write_ack = reg_last_c_ack;
+      phase = -1.0;
+      for (int k = rec_ns.size() - 1; k >= 0; k--) begin
+        if (rec_ns[k] <= captured) begin
+          phase = (captured - rec_ns[k]) / quarter_ns;
+          break;
+        end
+      end
+      if (phase < target - 1.0 / 32.0 || phase > target + 1.0 / 32.0) begin
+        bench_fault($sformatf("the SKEW_CTRL request was taken at phase %0.3f of the quarter period, not near %0.3f", phase, target));
+      end
+
+      // Each read is a whole number of steps of 100, as many as the quarter edges since the write and the last read allow
+      range = "";
+      last_req = write_req;
+      last_ack = write_ack;
+      for (int r = 0; r < 3; r++) begin
+        logic [31:0] value;
+        longint previous;
+        int low;
+        int high;
+        reg_read(REG_SKEW_ACC, value);
+        reads[r] = longint'($signed(value[19:0]));
+        previous = r == 0 ? 0 : reads[r - 1];
+        low = quarter_edges(last_ack + 4, reg_last_c_req - 8);
+        high = quarter_edges(last_req - 4, reg_last_c_ack + 4);
+        range = {range, $sformatf(" %0d..%0d", low, high)};
+        if (reads[r] % 100 != 0) begin
+          fail($sformatf("SKEW_ACC reads %0d after SKEW_CTRL turned the loop on with gain 100 (request at phase %0.3f): not a multiple of 100, so a step used another gain",
+                         reads[r], phase));
+        end
+        else if (reads[r] - previous < 100 * low || reads[r] - previous > 100 * high) begin
+          fail($sformatf("SKEW_ACC reads %0d, %0d after the previous value, outside the %0d to %0d steps of 100 that the quarter edges in between allow",
+                         reads[r], reads[r] - previous, low, high));
+        end
+        last_req = reg_last_c_req;
+        last_ack = reg_last_c_ack;
+      end
+      note($sformatf("loop on, request taken at phase %0.3f of the quarter period: SKEW_ACC %0d, %0d, %0d (steps allowed each time%s)",
+                     phase, reads[0], reads[1], reads[2], range));
+    end
+
+    // Leave the integrator known
+    loop_enable(1'b0, 7);
+    write_load(16'h0000);
+    check_acc_exact(0, "after the last pass");
+    skew_ctrl_live = 1'b0;
+    skew_mode = SKEW_ZERO;
+  endtask
+
   // Resets at three fill levels
 
   task automatic prepare_fill(int level);
@@ -4341,6 +4510,7 @@
       "skew_preset": begin
         test_skew();
         test_preset();
+        test_skew_enable();
       end
       "reset_buffer": test_reset_buffer();
       "reset_traffic": test_reset_traffic();
diff -ru a/tb/preset_probe_tb.sv b/tb/preset_probe_tb.sv
--- a/tb/preset_probe_tb.sv
+++ b/tb/preset_probe_tb.sv
@@ -94,7 +94,8 @@
     load_before = bench.dut.u_skew_loop.load;
     value_before = bench.dut.u_skew_loop.load_value;
     phase_before = bench.dut.u_skew_loop.half_phase;
-    enable_before = bench.dut.u_skew_loop.enable;
+    // The step's enable is registered beside the step itself
+    enable_before = bench.dut.u_skew_loop.step_enable_q;
     step_before = bench.dut.u_skew_loop.step_q;
     acc_before = bench.dut.u_skew_loop.acc_q;
     for (int lane = 0; lane < ODD_LANES; lane++) taps_before[lane] = lane_taps[lane];
