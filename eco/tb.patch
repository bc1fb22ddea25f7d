diff -ru a/tb/fpi_tb_pkg.sv b/tb/fpi_tb_pkg.sv
--- a/tb/fpi_tb_pkg.sv
+++ b/tb/fpi_tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] REG_DROPPED_WORDS = 12'h013;
   localparam logic [11:0] REG_UNDERRUNS = 12'h014;
   localparam logic [11:0] REG_FRAMES = 12'h015;
+  localparam logic [11:0] REG_SKEW_LOAD = 12'h016;
   localparam logic [11:0] REG_COEF = 12'h100;
 
   // STATUS bits
@@ -86,6 +87,13 @@
     return value;
   endfunction
 
+  // Integrator value that a SKEW_LOAD write of the given word sets: {wdata[15:0], 4'b0000}, signed
+  function automatic longint load_acc(logic [15:0] word);
+    logic signed [19:0] value;
+    value = {word, 4'b0000};
+    return longint'(value);
+  endfunction
+
   // Cubic Lagrange taps for m = acc[19:8], packed d3..d0 of 14 bits
   function automatic logic [55:0] lagrange_taps(longint acc);
     longint m;
diff -ru a/tb/peregrine_fpi_tb.sv b/tb/peregrine_fpi_tb.sv
--- a/tb/peregrine_fpi_tb.sv
+++ b/tb/peregrine_fpi_tb.sv
@@ -249,7 +249,10 @@
   logic [55:0] odd_taps [$];
   longint odd_earliest [$];
   longint odd_latest [$];
+  bit odd_known [$];
+  int odd_load [$];
   int odd_index = 0;
+  longint odd_floor = -1;
 
   longint cfg_hold_from = NEVER;
 
@@ -285,15 +288,36 @@
   endfunction
 
   function automatic void push_odd_taps(logic [55:0] taps, longint earliest, longint latest);
+    push_odd_entry(taps, 1'b1, earliest, latest, -1);
+  endfunction
+
+  // An entry of unknown taps leaves the odd lanes unjudged until the next entry;
+  // load is the SKEW_LOAD that made the entry, or -1
+  function automatic void push_odd_entry(logic [55:0] taps, bit known, longint earliest, longint latest, int load);
     odd_taps.push_back(taps);
     odd_earliest.push_back(earliest);
     odd_latest.push_back(latest);
+    odd_known.push_back(known);
+    odd_load.push_back(load);
+  endfunction
+
+  // Drop the entries after a cycle that the checker has not reached, keeping those of a reset
+  function automatic void drop_odd_after(longint cycle);
+    while (odd_taps.size() > odd_index + 1 && odd_earliest[odd_taps.size() - 1] > cycle &&
+           odd_earliest[odd_taps.size() - 1] > odd_floor) begin
+      void'(odd_taps.pop_back());
+      void'(odd_earliest.pop_back());
+      void'(odd_latest.pop_back());
+      void'(odd_known.pop_back());
+      void'(odd_load.pop_back());
+    end
   endfunction
 
   // Keep the taps of earlier launches, which the checker still judges after a core reset
   function automatic void reset_odd_taps(longint from);
     if (odd_taps.size() == 0) odd_index = 0;
     push_odd_taps(pack_taps(0, 4096, 0, 0), from, from);
+    odd_floor = from;
   endfunction
 
   // Scoreboard arithmetic
@@ -385,13 +409,15 @@
         void'(odd_taps.pop_front());
         void'(odd_earliest.pop_front());
         void'(odd_latest.pop_front());
+        void'(odd_known.pop_front());
+        void'(odd_load.pop_front());
       end
       odd_index = 8;
     end
   endfunction
 
   // Count the lanes of one launch that disagree with the given phase B taps, odd lanes only
-  function automatic int odd_mismatches(longint slice, longint launch, logic [55:0] taps);
+  function automatic int odd_mismatches(longint slice, longint launch, logic [55:0] taps, bit taps_known);
     int count;
     int ring;
     count = 0;
@@ -400,14 +426,14 @@
     for (int lane = 1; lane < LANES; lane += 2) begin
       bit known;
       logic signed [13:0] expect_value;
-      expect_value = trim_value(slice, lane, taps, 1'b1, known);
+      expect_value = trim_value(slice, lane, taps, taps_known, known);
       if (known && expect_value != obs_lane[ring][lane]) count++;
     end
     return count;
   endfunction
 
   // Count every lane of one launch that disagrees with the scoreboard as it stands
-  function automatic int launch_mismatches(longint slice, longint launch, logic [55:0] odd);
+  function automatic int launch_mismatches(longint slice, longint launch, logic [55:0] odd, bit odd_ok);
     int count;
     int ring;
     logic [55:0] even;
@@ -420,7 +446,7 @@
       bit known;
       logic signed [13:0] expect_value;
       if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
-      else expect_value = trim_value(slice, lane, odd, 1'b1, known);
+      else expect_value = trim_value(slice, lane, odd, odd_ok, known);
       if (known && expect_value != obs_lane[ring][lane]) count++;
     end
     return count;
@@ -477,7 +503,7 @@
         bit known;
         logic signed [13:0] expect_value;
         if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
-        else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
+        else expect_value = trim_value(slice, lane, odd_taps[odd_index], odd_known[odd_index], known);
         if (!known || expect_value == obs_lane[ring][lane]) continue;
         $display("    slice %0d (read edge +%0d) lane %0d: expected %0d, got %0d", slice, slice - align_ref, lane,
                  expect_value, obs_lane[ring][lane]);
@@ -526,7 +552,7 @@
           logic signed [13:0] expect_value;
           if (lane % 2 == 1 && !odd_settled) continue;
           if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
-          else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
+          else expect_value = trim_value(slice, lane, odd_taps[odd_index], odd_known[odd_index], known);
           if (!known) continue;
           compared++;
           if (expect_value != 0) nonzero++;
@@ -612,7 +638,7 @@
         end
         save_index = odd_index;
         advance_odd_taps(slice + dac_delay);
-        mismatch += launch_mismatches(slice, slice + dac_delay, odd_taps[odd_index]);
+        mismatch += launch_mismatches(slice, slice + dac_delay, odd_taps[odd_index], odd_known[odd_index]);
         odd_index = save_index;
       end
       if (mismatch == 0) begin
@@ -653,15 +679,16 @@
     bit compared_any;
     fill_branches(slice, bank_snap_for(slice));
     advance_odd_taps(launch);
-    if (odd_mismatches(slice, launch, odd_taps[odd_index]) != 0) begin
+    if (odd_mismatches(slice, launch, odd_taps[odd_index], odd_known[odd_index]) != 0) begin
       for (int candidate = odd_index + 1; candidate < odd_taps.size(); candidate++) begin
         if (odd_earliest[candidate] > launch) break;
-        if (odd_mismatches(slice, launch, odd_taps[candidate]) == 0) begin
+        if (odd_mismatches(slice, launch, odd_taps[candidate], odd_known[candidate]) == 0) begin
           odd_index = candidate;
           break;
         end
       end
     end
+    if (odd_load[odd_index] >= 0 && odd_known[odd_index]) load_taps_seen(odd_load[odd_index], launch);
     even = trim_for(slice, even_known);
     ring = int'(launch & RMASK);
     slice_ring = int'(slice & RMASK);
@@ -672,7 +699,7 @@
         bit known;
         logic signed [13:0] expect_value;
         if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
-        else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
+        else expect_value = trim_value(slice, lane, odd_taps[odd_index], odd_known[odd_index], known);
         if (!known) continue;
         compared_any = 1'b1;
         samples_checked++;
@@ -716,7 +743,7 @@
                        row, lane, core_edge_ns[ring], row_value, obs_lane[ring][lane]));
       end
       if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
-      else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
+      else expect_value = trim_value(slice, lane, odd_taps[odd_index], odd_known[odd_index], known);
       if (known && int'(expect_value) != row_value) begin
         vec_disagree++;
         if (vec_disagree <= 4) begin
@@ -1009,12 +1036,53 @@
   bit skew_ctrl_uncertain = 1'b0;
   int skew_words_added = 0;
 
+  // Integrator preset (release 1.2)
+  // A SKEW_LOAD write sets acc = {wdata[15:0], 4'b0000} on the clk_half edge
+  // that carries it out. That edge lies between the request and the
+  // acknowledge, and the bench cannot see it, so with the loop enabled each
+  // error word captured around the write may be the first one added after
+  // the load. The model then keeps one candidate per such word, each the
+  // load followed by every later word once, and a read of SKEW_ACC with the
+  // loop stopped shows which one happened. Quarter edges are numbered in
+  // order of capture; rec_* keeps the recent ones.
+  localparam longint ACC_OPEN = 64'sh0000_0100_0000_0000;
+  localparam int LOAD_EARLY = 24;
+  localparam int LOADS = 256;
+
+  longint rec_count = 0;
+  longint rec_cycle [$];
+  real rec_ns [$];
+  bit rec_on [$];
+  longint rec_step [$];
+
+  bit load_open = 1'b0;
+  longint cand_value [$];
+  longint cand_klo [$];
+  longint cand_khi [$];
+
+  int loads_total = 0;
+  int load_last = -1;
+  longint ld_value [LOADS];
+  longint ld_c_req [LOADS];
+  longint ld_c_ack [LOADS];
+  real ld_t_cap [LOADS];
+  longint ld_k_lo [LOADS];
+  longint ld_k_hi [LOADS];
+  longint ld_k_cap [LOADS];
+  real ld_phase [LOADS];
+  longint ld_seen [LOADS];
+  longint ld_bound [LOADS];
+
   function automatic void reset_skew_model(longint from);
     acc_model = 0;
     skew_enable_model = 1'b0;
     skew_gain_model = 0;
     skew_ctrl_model = '0;
     skew_ctrl_uncertain = 1'b0;
+    load_open = 1'b0;
+    cand_value.delete();
+    cand_klo.delete();
+    cand_khi.delete();
     acc_hist_cycle.delete();
     acc_hist_value.delete();
     err_hist_cycle.delete();
@@ -1027,20 +1095,165 @@
     reset_odd_taps(from);
   endfunction
 
+  // Add an outcome, merging it with an equal one: equal values stay equal
+  function automatic void add_candidate(longint value, longint k);
+    foreach (cand_value[i]) begin
+      if (cand_value[i] == value) begin
+        if (k < cand_klo[i]) cand_klo[i] = k;
+        if (k > cand_khi[i]) cand_khi[i] = k;
+        return;
+      end
+    end
+    cand_value.push_back(value);
+    cand_klo.push_back(k);
+    cand_khi.push_back(k);
+  endfunction
+
+  // The outcome is known: history and taps follow it from here
+  function automatic void resolve_load(int index, longint now);
+    int id;
+    id = load_last % LOADS;
+    acc_model = cand_value[index];
+    ld_k_lo[id] = cand_klo[index];
+    ld_k_hi[id] = cand_khi[index];
+    cand_value.delete();
+    cand_klo.delete();
+    cand_khi.delete();
+    load_open = 1'b0;
+    for (int i = acc_hist_cycle.size() - 1; i >= 0 && acc_hist_cycle[i] > ld_c_req[id]; i--) acc_hist_value[i] = acc_model;
+    acc_hist_cycle.push_back(now);
+    acc_hist_value.push_back(acc_model);
+    odd_last_taps = lagrange_taps(acc_model);
+    push_odd_entry(odd_last_taps, 1'b1, now, now, -1);
+  endfunction
+
+  function automatic void preset_load(logic [15:0] word, real t_req, longint c_req, longint c_ack);
+    int id;
+    int first;
+    int last;
+    bit moving;
+    longint value;
+    longint bound;
+    value = load_acc(word);
+    load_last = loads_total;
+    loads_total++;
+    id = load_last % LOADS;
+    ld_value[id] = value;
+    ld_c_req[id] = c_req;
+    ld_c_ack[id] = c_ack;
+    ld_t_cap[id] = t_req + 0.75 * ctrl_period;
+    ld_seen[id] = -1;
+    ld_k_cap[id] = -1;
+    ld_phase[id] = -1.0;
+
+    // Quarter edges whose word may be the first added after the load
+    first = rec_cycle.size();
+    last = rec_cycle.size();
+    for (int i = rec_cycle.size() - 1; i >= 0; i--) begin
+      if (rec_cycle[i] >= c_req - LOAD_EARLY) first = i;
+      if (rec_cycle[i] > c_ack) last = i;
+    end
+    cand_value.delete();
+    cand_klo.delete();
+    cand_khi.delete();
+    moving = 1'b0;
+    for (int k = first; k <= last; k++) begin
+      longint outcome;
+      outcome = value;
+      for (int j = k; j < rec_cycle.size(); j++) begin
+        if (rec_on[j]) outcome = skew_clamp(outcome + rec_step[j]);
+        if (rec_on[j] && rec_step[j] != 0) moving = 1'b1;
+      end
+      add_candidate(outcome, rec_count - longint'(rec_cycle.size()) + longint'(k));
+    end
+
+    // The quarter edge at or before the request's first clk_ctrl edge, and the phase of that edge
+    for (int i = rec_cycle.size() - 1; i >= 0; i--) begin
+      if (rec_ns[i] <= ld_t_cap[id]) begin
+        ld_k_cap[id] = rec_count - longint'(rec_cycle.size()) + longint'(i);
+        ld_phase[id] = (ld_t_cap[id] - rec_ns[i]) / quarter_ns;
+        break;
+      end
+    end
+
+    // The taps change no later than three quarter periods after the load, which
+    // lies before the acknowledge, and reach the DAC row within the read-to-DAC latency
+    bound = c_ack + 12 + (dac_delay >= 0 ? dac_delay + 3 : MAX_DELAY + 3);
+    ld_bound[id] = bound;
+    drop_odd_after(c_req);
+    for (int i = acc_hist_cycle.size() - 1; i >= 0 && acc_hist_cycle[i] > c_req; i--) acc_hist_value[i] = ACC_OPEN;
+    if (cand_value.size() == 1 && !moving) begin
+      acc_model = cand_value[0];
+      ld_k_lo[id] = cand_klo[0];
+      ld_k_hi[id] = cand_khi[0];
+      cand_value.delete();
+      cand_klo.delete();
+      cand_khi.delete();
+      load_open = 1'b0;
+      for (int i = acc_hist_cycle.size() - 1; i >= 0 && acc_hist_cycle[i] > c_req; i--) acc_hist_value[i] = acc_model;
+      acc_hist_cycle.push_back(core_cycle);
+      acc_hist_value.push_back(acc_model);
+      odd_last_taps = lagrange_taps(acc_model);
+      push_odd_entry(odd_last_taps, 1'b1, c_req, bound, id);
+    end
+    else begin
+      load_open = 1'b1;
+      acc_hist_cycle.push_back(core_cycle);
+      acc_hist_value.push_back(ACC_OPEN);
+      push_odd_entry(odd_last_taps, 1'b0, c_req, bound, id);
+      if (cand_value.size() == 1) resolve_load(0, core_cycle);
+    end
+  endfunction
+
+  // The DAC checker saw the taps of a load first in this launch
+  function automatic void load_taps_seen(int id, longint launch);
+    if (ld_seen[id] < 0) ld_seen[id] = launch;
+  endfunction
+
   function automatic void skew_quarter_edge(longint edge_cycle);
     int captured;
     int next;
+    longint step;
     logic signed [15:0] held;
     held = skew_drive;
     captured = int'(held);
+    step = skew_step(captured, skew_gain_model);
+    rec_count++;
+    rec_cycle.push_back(edge_cycle);
+    rec_ns.push_back(core_edge_ns[int'(edge_cycle & RMASK)]);
+    rec_on.push_back(skew_enable_model);
+    rec_step.push_back(step);
+    if (rec_cycle.size() > 200) begin
+      repeat (50) begin
+        void'(rec_cycle.pop_front());
+        void'(rec_ns.pop_front());
+        void'(rec_on.pop_front());
+        void'(rec_step.pop_front());
+      end
+    end
     if (skew_enable_model) begin
-      acc_model = skew_clamp(acc_model + skew_step(captured, skew_gain_model));
+      acc_model = skew_clamp(acc_model + step);
+      if (load_open) begin
+        longint values [$];
+        longint klo [$];
+        longint khi [$];
+        values = cand_value;
+        klo = cand_klo;
+        khi = cand_khi;
+        cand_value.delete();
+        cand_klo.delete();
+        cand_khi.delete();
+        foreach (values[i]) begin
+          add_candidate(skew_clamp(values[i] + step), klo[i]);
+          add_candidate(skew_clamp(values[i] + step), khi[i]);
+        end
+      end
       if (captured != 0) skew_words_added++;
     end
     err_hist_cycle.push_back(edge_cycle);
     err_hist_value.push_back(captured);
     acc_hist_cycle.push_back(edge_cycle);
-    acc_hist_value.push_back(acc_model);
+    acc_hist_value.push_back(load_open ? ACC_OPEN : acc_model);
     if (acc_hist_cycle.size() > 600) begin
       repeat (100) begin
         void'(acc_hist_cycle.pop_front());
@@ -1049,7 +1262,8 @@
         void'(err_hist_value.pop_front());
       end
     end
-    if (lagrange_taps(acc_model) != odd_last_taps) begin
+    if (load_open && cand_value.size() == 1) resolve_load(0, edge_cycle);
+    else if (!load_open && lagrange_taps(acc_model) != odd_last_taps) begin
       odd_last_taps = lagrange_taps(acc_model);
       push_odd_taps(odd_last_taps, edge_cycle, edge_cycle + 48);
     end
@@ -1226,6 +1440,7 @@
     trim_seg_until.push_back(NEVER);
     trim_seg_value.push_back(pack_taps(0, 4096, 0, 0));
     skew_enable_model = 1'b0;
+    load_open = 1'b0;
   endfunction
 
   function automatic void core_reset_released();
@@ -1792,6 +2007,7 @@
         skew_enable_model = data[0];
         skew_gain_model = int'(data[15:8]);
       end
+      REG_SKEW_LOAD: preset_load(data[15:0], t_req, c_req, c_ack);
       default: begin
         if (addr >= REG_TRIM_A0 && addr < REG_TRIM_A0 + 4) begin
           int index;
@@ -1909,11 +2125,19 @@
         logic signed [19:0] acc;
         acc = value[19:0];
         if (value != {{12{value[19]}}, value[19:0]}) fail($sformatf("SKEW_ACC is not sign-extended from 20 bits: 0x%h", value));
-        if (!history_holds(acc_hist_cycle, acc_hist_value, c_req - 8, c_ack, longint'(acc))) begin
-          fail($sformatf("SKEW_ACC reads %0d, which the integrator did not hold between the request and the acknowledge (model %0d)",
-                         acc, acc_model));
+        if (load_open) collapse_load(longint'(acc));
+        else if (!history_holds(acc_hist_cycle, acc_hist_value, c_req - 8, c_ack, longint'(acc))) begin
+          string after;
+          after = "";
+          if (load_last >= 0 && ld_c_ack[load_last % LOADS] > c_req - 4000) begin
+            after = $sformatf("; SKEW_LOAD set %0d, acknowledged %0d core cycles before this read's request",
+                              ld_value[load_last % LOADS], c_req - ld_c_ack[load_last % LOADS]);
+          end
+          fail($sformatf("SKEW_ACC reads %0d, which the integrator did not hold between the request and the acknowledge (model %0d%s)",
+                         acc, acc_model, after));
         end
       end
+      REG_SKEW_LOAD: if (value != 0) fail($sformatf("SKEW_LOAD reads 0x%h, expected 0", value));
       REG_SKEW_ERR: begin
         logic signed [15:0] error_word;
         longint error_values [$];
@@ -1943,8 +2167,9 @@
           bit found;
           index = int'(addr - REG_TRIM_B0);
           found = 1'b0;
+          if (load_open) bench_fault("TRIM_B read while the outcome of a load with the loop enabled is open");
           for (int i = odd_taps.size() - 1; i >= 0; i--) begin
-            if (odd_earliest[i] > c_ack) continue;
+            if (odd_earliest[i] > c_ack || !odd_known[i]) continue;
             if (value == sign_extend14(odd_taps[i][14*index +: 14])) begin
               found = 1'b1;
               break;
@@ -1960,6 +2185,25 @@
     endcase
   endfunction
 
+  // A read of SKEW_ACC with the loop stopped shows which outcome of a load happened
+  function automatic void collapse_load(longint acc);
+    int id;
+    id = load_last % LOADS;
+    if (skew_enable_model) bench_fault("SKEW_ACC read while the outcome of a load is open and the loop runs");
+    foreach (cand_value[i]) begin
+      if (cand_value[i] == acc) begin
+        resolve_load(i, core_cycle);
+        return;
+      end
+    end
+    foreach (cand_value[i]) begin
+      $display("    outcome %0d: %0d, the load then the words of quarter edges %0d on", i, cand_value[i], cand_klo[i] - ld_k_cap[id]);
+    end
+    fail($sformatf("SKEW_ACC reads %0d after a SKEW_LOAD of %0d with the loop enabled, none of the specified outcomes",
+                   acc, ld_value[id]));
+    resolve_load(0, core_cycle);
+  endfunction
+
   // Register accesses are carried out by one server process, in the order of their requests
   typedef struct packed {
     logic we;
@@ -2894,6 +3138,417 @@
     check_all_registers();
   endtask
 
+  // Integrator preset tests (release 1.2)
+  // doc/interface.rst, "Integrator preset": findings E1 to E3 of the design
+  // review's ECO 1 section and the resets around a load. The loop and the
+  // taps are judged from outside: SKEW_ACC, TRIM_B0 to TRIM_B3 and the odd
+  // lanes' DAC output.
+
+  int preset_gain = 64;
+  int phase_load [$];
+  string phase_what [$];
+
+  task automatic write_load(logic [15:0] word);
+    logic [31:0] data;
+    data = random32();
+    data[15:0] = word;
+    reg_write(REG_SKEW_LOAD, data);
+  endtask
+
+  task automatic check_acc_exact(longint expected, string what);
+    logic [31:0] value;
+    reg_read(REG_SKEW_ACC, value);
+    if (value != 32'(expected)) fail($sformatf("SKEW_ACC reads %0d %s, expected exactly %0d", $signed(value), what, expected));
+  endtask
+
+  // TRIM_B0 to TRIM_B3 against the taps of the model's integrator, which has stood for three quarter periods
+  task automatic check_taps_exact(string what);
+    logic [55:0] taps;
+    taps = lagrange_taps(acc_model);
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] value;
+      reg_read(REG_TRIM_B0 + 12'(i), value);
+      if (value != sign_extend14(taps[14*i +: 14])) begin
+        fail($sformatf("TRIM_B%0d reads %0d %s, expected exactly %0d (acc %0d, m = %0d)", i, $signed(value), what,
+                       tap_of(taps, i), acc_model, acc_model >>> 8));
+      end
+    end
+  endtask
+
+  task automatic loop_enable(bit enable, int gain);
+    reg_write(REG_SKEW_CTRL, 32'(int'(enable) | (gain << 8)));
+  endtask
+
+  // E1: read SKEW_ACC, keep bits [19:4], load another value, write them back and read SKEW_ACC again
+  task automatic save_restore(string what);
+    logic [31:0] saved;
+    logic [31:0] back;
+    logic [31:0] taps [4];
+    loop_enable(1'b0, skew_gain_model);
+    reg_read(REG_SKEW_ACC, saved);
+    for (int i = 0; i < 4; i++) reg_read(REG_TRIM_B0 + 12'(i), taps[i]);
+    write_load(~saved[19:4]);
+    check_acc_exact(load_acc(~saved[19:4]), "after a load between the save and the restore");
+    write_load(saved[19:4]);
+    reg_read(REG_SKEW_ACC, back);
+    if (back != {saved[31:4], 4'b0000}) begin
+      fail($sformatf("save and restore (%s): SKEW_ACC read %0d, written back as SKEW_LOAD 0x%h, reads %0d, expected %0d",
+                     what, $signed(saved), saved[19:4], $signed(back), $signed({saved[31:4], 4'b0000})));
+    end
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] value;
+      reg_read(REG_TRIM_B0 + 12'(i), value);
+      if (value != taps[i]) fail($sformatf("save and restore (%s): TRIM_B%0d reads %0d after the restore, %0d before the save",
+                                            what, i, $signed(value), $signed(taps[i])));
+    end
+    note($sformatf("save and restore (%s): SKEW_ACC %0d (m = %0d) saved as 0x%h, restored %0d (m = %0d), taps (%0d, %0d, %0d, %0d) both times",
+                   what, $signed(saved), $signed(saved[19:8]), saved[19:4], $signed(back), $signed(back[19:8]),
+                   $signed(taps[0][13:0]), $signed(taps[1][13:0]), $signed(taps[2][13:0]), $signed(taps[3][13:0])));
+  endtask
+
+  // Wait for the clk_ctrl edge from which a request raised now is taken at the given phase of the quarter period
+  task automatic wait_phase(real target);
+    int waited;
+    waited = 0;
+    forever begin
+      real phase;
+      real distance;
+      @(negedge clk_ctrl);
+      phase = ($realtime + 1.5 * ctrl_period - rec_ns[rec_ns.size() - 1]) / quarter_ns;
+      phase = phase - $floor(phase);
+      distance = phase - target;
+      distance = distance - $floor(distance + 0.5);
+      if (distance < 0.07 && distance > -0.07 && !ctrl_busy && ctrl_ack === 1'b0) return;
+      waited++;
+      if (waited > 60) begin
+        bench_fault($sformatf("watchdog: no clk_ctrl edge at phase %0.2f of the quarter period", target));
+        return;
+      end
+    end
+  endtask
+
+  // Where the outcome of the loads changes with the request's phase: between low and high
+  // The first word added after a load, counted from the quarter edge before the
+  // request's first clk_ctrl edge, is c below one phase of that edge and c + 1 above it.
+  function automatic bit phase_gap(output real low, output real high);
+    int order [$];
+    int lam_min;
+    int lam_max;
+    foreach (phase_load[i]) begin
+      int id;
+      int at;
+      id = phase_load[i] % LOADS;
+      at = order.size();
+      for (int j = 0; j < order.size(); j++) begin
+        if (ld_phase[phase_load[order[j]] % LOADS] > ld_phase[id]) begin
+          at = j;
+          break;
+        end
+      end
+      order.insert(at, i);
+    end
+    low = 0.0;
+    high = 1.0;
+    if (order.size() < 2) return 1'b0;
+    lam_min = 1 << 30;
+    lam_max = -(1 << 30);
+    foreach (order[j]) begin
+      int id;
+      int lam;
+      id = phase_load[order[j]] % LOADS;
+      lam = int'(ld_k_lo[id] - ld_k_cap[id]);
+      if (lam < lam_min) lam_min = lam;
+      if (lam > lam_max) lam_max = lam;
+    end
+    if (lam_max - lam_min > 1) begin
+      fail($sformatf("the first word added after a load lies %0d to %0d quarter edges after the request, more than one apart",
+                     lam_min, lam_max));
+      return 1'b0;
+    end
+    if (lam_max == lam_min) begin
+      low = ld_phase[phase_load[order[order.size() - 1]] % LOADS];
+      high = ld_phase[phase_load[order[0]] % LOADS] + 1.0;
+      return 1'b1;
+    end
+    for (int j = 0; j < order.size(); j++) begin
+      int id;
+      id = phase_load[order[j]] % LOADS;
+      if (int'(ld_k_lo[id] - ld_k_cap[id]) == lam_min) low = ld_phase[id];
+      else begin
+        high = ld_phase[id];
+        for (int r = j + 1; r < order.size(); r++) begin
+          int later;
+          later = phase_load[order[r]] % LOADS;
+          if (int'(ld_k_lo[later] - ld_k_cap[later]) == lam_min) begin
+            fail($sformatf("the outcome of a load is not one step of the request's phase: phase %0.3f gives %0d, phase %0.3f gives %0d",
+                           ld_phase[id], lam_max, ld_phase[later], lam_min));
+            return 1'b0;
+          end
+        end
+        break;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // 1 on the integrator's step edge, 0 on the other half edge, -1 undecided
+  function automatic int landing_class(real phase, real low, real high);
+    real d;
+    real w;
+    w = high - low;
+    d = phase - high;
+    d = d - $floor(d);
+    if (d + w <= 0.5) return 1;
+    if (d >= 0.5 && d + w <= 1.0) return 0;
+    return -1;
+  endfunction
+
+  // A load with the loop enabled, its request taken at a chosen phase; the loop is then stopped and SKEW_ACC read
+  task automatic enabled_load(logic [15:0] word, real target, string what, output int landing);
+    int id;
+    int words;
+    logic [31:0] value;
+    real low;
+    real high;
+    string edge_name;
+    wait_phase(target);
+    write_load(word);
+    id = load_last % LOADS;
+    wait_core(16);
+    loop_enable(1'b0, skew_gain_model);
+    reg_read(REG_SKEW_ACC, value);
+    if (ld_k_lo[id] != ld_k_hi[id] || ld_phase[id] < 0.0 || ld_phase[id] >= 1.0) begin
+      bench_fault($sformatf("the outcome of the load of %0d (%s) is not a single word (quarter edges %0d to %0d)",
+                            ld_value[id], what, ld_k_lo[id] - ld_k_cap[id], ld_k_hi[id] - ld_k_cap[id]));
+    end
+    phase_load.push_back(load_last);
+    phase_what.push_back(what);
+    words = 0;
+    for (int j = 0; j < rec_cycle.size(); j++) begin
+      if (rec_count - longint'(rec_cycle.size()) + longint'(j) >= ld_k_lo[id] && rec_on[j] && rec_step[j] != 0) words++;
+    end
+    landing = -1;
+    if (phase_gap(low, high)) landing = landing_class(ld_phase[id], low, high);
+    edge_name = "";
+    if (landing == 1) edge_name = ", on the integrator's step edge";
+    if (landing == 0) edge_name = ", on the other half edge";
+    note($sformatf("%s: load of %0d, request taken at phase %0.3f; the first word added after it is the one captured %0d quarter edges after that phase; SKEW_ACC %0d after %0d more words%s",
+                   what, ld_value[id], ld_phase[id], ld_k_lo[id] - ld_k_cap[id], $signed(value), words, edge_name));
+    check_taps_exact($sformatf("after the load (%s)", what));
+  endtask
+
+  // Run the loop into a clamp; words of the same sign keep stepping into it
+  task automatic run_to_clamp(int sign);
+    longint limit;
+    limit = sign > 0 ? (longint'(1) << 19) - 1 : -(longint'(1) << 19);
+    skew_mode = SKEW_CONSTANT;
+    skew_constant = sign * 32767;
+    loop_enable(1'b1, 255);
+    wait_core(4 * 40);
+    skew_mode = SKEW_DRIFT;
+    skew_bias = sign * 1500;
+    skew_noise = 1000;
+    wait_core(16);
+    require(acc_model == limit, $sformatf("the loop did not reach the clamp at %0d (model %0d)", limit, acc_model));
+    check_acc_exact(limit, "with the loop in the clamp");
+  endtask
+
+  task automatic test_preset();
+    logic [31:0] value;
+    real low;
+    real high;
+    int landing;
+    int landed [2];
+    note("integrator preset (release 1.2): SKEW_LOAD, its firmware sequence, save and restore, limits and resets");
+    source_mode = SRC_RANDOM;
+    if (bank_model != 1) begin
+      load_bank(1, SET_RANDOM, 8'hAA);
+      reg_write(REG_BANK, 1);
+    end
+    reg_write(REG_FILL_TARGET, 64);
+    start_stream(24, 96, 80, 170);
+    wait_reading(4000.0, "preset test fill");
+    reg_check(REG_SKEW_LOAD);
+    preset_gain = 64;
+
+    note("E3: the firmware sequence in the stream (clear enable, load, set enable); SKEW_ACC, TRIM_B and the odd lanes judged");
+    skew_mode = SKEW_DRIFT;
+    skew_bias = 1200;
+    skew_noise = 800;
+    for (int pass = 0; pass < 2; pass++) begin
+      logic [15:0] word;
+      longint loaded;
+      int added;
+      word = pass == 0 ? 16'h1A2B : 16'hD5C7;
+      loaded = load_acc(word);
+      loop_enable(1'b0, preset_gain);
+      wait_core(24);
+      if (!reading) wait_reading(4000.0, "firmware sequence");
+      write_load(word);
+      check_acc_exact(loaded, "after the load with the loop disabled");
+      check_taps_exact("after the load");
+      reg_check(REG_SKEW_LOAD);
+      wait_core(40);
+      check_acc_exact(loaded, "with the loop disabled while error words arrive");
+      added = skew_words_added;
+      loop_enable(1'b1, preset_gain);
+      wait_core(4 * 20);
+      reg_check(REG_SKEW_ACC);
+      loop_enable(1'b0, preset_gain);
+      check_acc_exact(acc_model, "after the words that followed the load");
+      check_taps_exact("after the words that followed the load");
+      note($sformatf("loaded %0d (m = %0d); %0d words then moved it to %0d, each added once",
+                     loaded, loaded >>> 8, skew_words_added - added, acc_model));
+    end
+
+    note("E1: save and restore through SKEW_LOAD");
+    skew_mode = SKEW_CONSTANT;
+    skew_constant = 1000;
+    loop_enable(1'b1, 16);
+    wait_core(4 * 30);
+    save_restore("positive m reached by the loop");
+    skew_constant = -3000;
+    loop_enable(1'b1, 200);
+    wait_core(4 * 60);
+    save_restore("negative m reached by the loop");
+    write_load(16'h0080);
+    save_restore("acc 2048, m = 8, loaded");
+    write_load(16'h1000);
+    save_restore("acc 0x10000, loaded");
+    write_load(16'h7ABC);
+    save_restore("large positive m, loaded");
+    write_load(16'h8543);
+    save_restore("large negative m, loaded");
+
+    note("E3: loads with the loop enabled, the request taken at twelve phases of the quarter period");
+    skew_mode = SKEW_DRIFT;
+    skew_bias = 1500;
+    skew_noise = 1000;
+    for (int i = 0; i < 12; i++) begin
+      loop_enable(1'b1, preset_gain);
+      wait_core(48);
+      enabled_load(16'(32'h0000_0537 * i - 32'h0000_1C00), (real'(i) + 0.5) / 12.0, $sformatf("enabled load %0d", i), landing);
+    end
+    require(phase_gap(low, high), "the loads with the loop enabled do not place the integrator's step edge");
+    note($sformatf("the first word added after a load moves on by one where the request's phase passes %0.3f to %0.3f of a quarter period",
+                   low, high));
+
+    note("E2: loads at each limit with a step in the load's edge, and the most negative and most positive loads");
+    for (int side = 0; side < 2; side++) begin
+      int sign;
+      sign = side == 0 ? 1 : -1;
+      for (int k = 0; k < 3; k++) begin
+        logic [15:0] word;
+        real target;
+        string what;
+        word = k == 0 ? 16'h0000 : (sign > 0 ? 16'h8000 : 16'h7FFF);
+        target = high + (0.5 - (high - low)) / 2.0 + (k == 2 ? 0.5 : 0.0);
+        target = target - $floor(target);
+        run_to_clamp(sign);
+        if (sign > 0) what = "positive clamp, ";
+        else what = "negative clamp, ";
+        if (k == 2) what = {what, "aimed at the other half edge"};
+        else what = {what, "aimed at the step edge"};
+        enabled_load(word, target, what, landing);
+        if (landing != (k == 2 ? 0 : 1)) bench_fault("a load at a limit did not land on the half edge it was aimed at");
+      end
+      run_to_clamp(sign);
+      if (sign > 0) save_restore("positive limit reached by the loop");
+      else save_restore("negative limit reached by the loop");
+      write_load(sign > 0 ? 16'h8000 : 16'h7FFF);
+      check_acc_exact(sign > 0 ? -(longint'(1) << 19) : (longint'(1) << 19) - 16, "after a load from the opposite limit");
+      check_taps_exact("after a load from the opposite limit");
+      skew_constant = -sign * 30000;
+      skew_mode = SKEW_CONSTANT;
+      wait_core(40);
+      check_acc_exact(acc_model, "held with the loop disabled");
+    end
+    write_load(16'hFF00);
+    check_acc_exact(-4096, "after a load of 0xFF00");
+    check_taps_exact("after a load of 0xFF00");
+
+    void'(phase_gap(low, high));
+    landed = '{0, 0};
+    foreach (phase_load[i]) begin
+      landing = landing_class(ld_phase[phase_load[i] % LOADS], low, high);
+      if (landing >= 0) landed[landing]++;
+    end
+    note($sformatf("%0d loads with the loop enabled: %0d on the integrator's step edge (that word not added), %0d on the other half edge, %0d too near the boundary to tell",
+                   phase_load.size(), landed[1], landed[0], phase_load.size() - landed[0] - landed[1]));
+    require(landed[1] > 0 && landed[0] > 0, "the loads with the loop enabled did not land on both half edges");
+
+    note("resets: a load as the first access after rst_core_n, and rst_core_n during a load");
+    skew_mode = SKEW_ZERO;
+    loop_enable(1'b0, 0);
+    settle("preset test before the resets");
+    pulse_reset(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
+    write_load(16'h2345);
+    check_acc_exact(load_acc(16'h2345), "after a load as the first access after rst_core_n");
+    check_taps_exact("after a load as the first access after rst_core_n");
+    reg_check(REG_SKEW_CTRL);
+    fork
+      pulse_reset(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
+      begin
+        #(0.3 * MIN_RESET_NS);
+        write_load(16'hB5A5);
+      end
+    join
+    check_acc_exact(load_acc(16'hB5A5), "after a load requested while rst_core_n was low");
+    check_taps_exact("after a load requested while rst_core_n was low");
+    for (int k = 0; k < 13; k++) begin
+      logic [15:0] word;
+      string when;
+      string outcome;
+      word = 16'(32'h0000_0E3D * (k + 1) + 32'h0000_4000);
+      fork
+        write_load(word);
+        begin
+          wait (ctrl_req);
+          if (k == 12) begin
+            @(posedge ctrl_ack);
+            #(0.2 * core_period);
+          end
+          else begin
+            wait_ctrl(k);
+            @(posedge clk_ctrl);
+            #((0.55 + 0.4 * real'(random32() % 1000) / 1000.0) * ctrl_period);
+          end
+          pulse_reset(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
+        end
+      join
+      wait_ctrl(2);
+      check_acc_exact(acc_model, $sformatf("after rst_core_n %0d clk_ctrl cycles into a load", k));
+      check_taps_exact($sformatf("after rst_core_n %0d clk_ctrl cycles into a load", k));
+      reg_check(REG_SKEW_LOAD);
+      if (k == 12) when = "at the acknowledge";
+      else when = $sformatf("in clk_ctrl cycle %0d", k);
+      outcome = "the write carried out again after the reset, taps of the load";
+      if (acc_model == 0) outcome = "the reset wins, taps (0, 4096, 0, 0)";
+      note($sformatf("rst_core_n %s of a load of %0d: SKEW_ACC %0d, %s", when, load_acc(word), acc_model, outcome));
+    end
+
+    note("the odd lanes after the resets, with the taps of a load");
+    reg_write(REG_FILL_TARGET, 64);
+    load_bank(1, SET_RANDOM, 8'hAA);
+    reg_write(REG_BANK, 1);
+    write_load(16'h0C3A);
+    check_acc_exact(load_acc(16'h0C3A), "after a load after the resets");
+    start_stream(24, 96, 80, 170);
+    wait_reading(4000.0, "preset test after the resets");
+    write_load(16'hF3C6);
+    check_acc_exact(load_acc(16'hF3C6), "after a second load in the stream");
+    check_taps_exact("after a second load in the stream");
+    wait_core(400);
+    settle("preset test end");
+    for (int i = 0; i < loads_total && i < LOADS; i++) begin
+      if (ld_seen[i] >= 0) begin
+        note($sformatf("load of %0d: its taps first in the DAC row launched %0d core cycles after the request and %0d after the acknowledge (bound %0d)",
+                       ld_value[i], ld_seen[i] - ld_c_req[i], ld_seen[i] - ld_c_ack[i], ld_bound[i] - ld_c_ack[i]));
+      end
+    end
+    check_all_registers();
+  endtask
+
   // Resets at three fill levels
 
   task automatic prepare_fill(int level);
@@ -3560,6 +4215,11 @@
       "buffer": test_buffer();
       "bank": test_bank();
       "skew": test_skew();
+      "preset": test_preset();
+      "skew_preset": begin
+        test_skew();
+        test_preset();
+      end
       "reset_buffer": test_reset_buffer();
       "reset_traffic": test_reset_traffic();
       "sweep_ctrl": test_sweep_ctrl();
