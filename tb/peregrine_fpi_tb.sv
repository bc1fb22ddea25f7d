// Peregrine-FPI top-level testbench

module peregrine_fpi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fpi_tb_pkg::*;

  localparam int TAPS = fpi_pkg::TAPS;
  localparam int RING = 8192;
  localparam longint RMASK = RING - 1;
  localparam int LAG = 400;
  localparam int MAX_DELAY = 44;
  localparam longint NEVER = 64'sh1000_0000_0000_0000;
  localparam real FAR = 1.0e15;
  localparam real MIN_RESET_NS = 40.0;

  // Slice kinds
  localparam byte X_ZERO = 0;
  localparam byte X_DATA = 1;
  localparam byte X_UNKNOWN = 2;
  localparam byte X_BAD = 3;

  // Coefficient sets
  localparam int SET_INTERP = 0;
  localparam int SET_INTERP_ALT = 1;
  localparam int SET_RANDOM = 2;
  localparam int SET_HOT = 3;

  // Sample sources
  localparam int SRC_TONES = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_FULL = 2;

  // Skew-error sources
  localparam int SKEW_ZERO = 0;
  localparam int SKEW_CONSTANT = 1;
  localparam int SKEW_DRIFT = 2;
  localparam int SKEW_TABLE = 3;

  // Frame kinds
  localparam int FRAME_GOOD = 0;
  localparam int FRAME_BAD_CRC = 1;
  localparam int FRAME_BAD_PAYLOAD = 2;
  localparam int FRAME_BAD_HEADER = 3;

  // Deframer states of the PCS monitor
  localparam int MON_WAIT_SOF = 0;
  localparam int MON_IDLE = 1;
  localparam int MON_SKIP = 2;
  localparam int MON_PAYLOAD = 3;
  localparam int MON_CRC = 4;

  // Design under test

  logic clk_core = 1'b0;
  logic clk_pcs = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pcs_n = 1'b1;
  logic rst_ctrl_n = 1'b1;
  logic [255:0] pcs_data = '0;
  logic pcs_valid = 1'b0;
  logic pcs_sof = 1'b0;
  logic [111:0] dac_data;
  logic dac_sync;
  logic [15:0] dac_skew_err = '0;
  logic ctrl_req = 1'b0;
  logic ctrl_we = 1'b0;
  logic [11:0] ctrl_addr = '0;
  logic [31:0] ctrl_wdata = '0;
  logic ctrl_ack;
  logic [31:0] ctrl_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  peregrine_fpi dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_pcs(clk_pcs),
    .rst_pcs_n(rst_pcs_n),
    .clk_ctrl(clk_ctrl),
    .rst_ctrl_n(rst_ctrl_n),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .pcs_sof(pcs_sof),
    .dac_data(dac_data),
    .dac_sync(dac_sync),
    .dac_skew_err(dac_skew_err),
    .ctrl_req(ctrl_req),
    .ctrl_we(ctrl_we),
    .ctrl_addr(ctrl_addr),
    .ctrl_wdata(ctrl_wdata),
    .ctrl_ack(ctrl_ack),
    .ctrl_rdata(ctrl_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options and reporting

  string test_name = "workload";
  string case_names = "workload";
  int seed = 1;
  real core_period = 0.887784;
  real pcs_period = 2.56;
  real ctrl_period = 4.0;
  real quarter_ns = 3.551136;
  bit keep_going = 1'b0;
  bit verbose = 1'b0;
  bit trace_ctrl = 1'b0;
  int error_count = 0;
  bit bench_started = 1'b0;
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // Stop at the first mismatch, because the simulator ends the run on $error
  function automatic void fail(string message);
    error_count++;
    $display("[%t] %s: MISMATCH %s", $realtime, test_name, message);
    if (!keep_going || error_count >= 40) begin
      $display("BENCH FAIL (%0d mismatches)", error_count);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void bench_fault(string message);
    fail({"bench: ", message});
  endfunction

  // Clocks and core cycle count

  longint core_cycle = -1;
  real core_edge_ns [RING];

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_ns[int'(core_cycle & RMASK)] = $realtime;
  end

  task automatic start_clocks();
    real pcs_offset;
    real ctrl_offset;
    pcs_offset = real'(random32() % 2560) / 1000.0;
    ctrl_offset = real'(random32() % 4000) / 1000.0;
    pcs_period = 2.56 * (1.0 + 0.0005 * real'(random_range(-4, 4)));
    ctrl_period = 4.0 * (1.0 + 0.0005 * real'(random_range(-4, 4)));
    note($sformatf("clk_core %0.6f ns, clk_pcs %0.5f ns from %0.3f ns, clk_ctrl %0.5f ns from %0.3f ns",
                   core_period, pcs_period, pcs_offset, ctrl_period, ctrl_offset));
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(pcs_offset);
        forever begin
          #(pcs_period / 2.0);
          clk_pcs = ~clk_pcs;
        end
      end
      begin
        #(ctrl_offset);
        forever begin
          #(ctrl_period / 2.0);
          clk_ctrl = ~clk_ctrl;
        end
      end
    join_none
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_pcs(int cycles);
    repeat (cycles) @(posedge clk_pcs);
  endtask

  task automatic wait_ctrl(int cycles);
    repeat (cycles) @(negedge clk_ctrl);
  endtask

  // Observed rows, lane input slices and branch values

  logic signed [13:0] obs_lane [RING][LANES];
  bit obs_sync [RING];
  bit obs_ok [RING];
  longint obs_id [RING];

  byte x_kind [RING];
  logic signed [11:0] x_sample [RING][4];
  longint x_id [RING];
  longint x_written_until = -1;

  logic signed [15:0] y_val [RING][LANES];
  bit y_known [RING][LANES];
  longint y_id [RING];

  // Coefficients, banks and trims

  logic signed [13:0] coef_model [2][LANES][TAPS];
  bit coef_known [2][LANES][TAPS];
  logic signed [13:0] snap_coef [64][LANES][TAPS];
  bit snap_known [64][LANES][TAPS];
  int snap_next = 0;

  longint bank_seg_from [$];
  int bank_seg_snap [$];
  longint swap_lo [$];
  longint swap_hi [$];
  longint swap_ack [$];
  int swap_snap [$];
  int bank_model = 0;

  longint trim_seg_from [$];
  longint trim_seg_until [$];
  logic [55:0] trim_seg_value [$];
  logic [55:0] trim_a_model = pack_taps(0, 4096, 0, 0);

  logic [55:0] odd_taps [$];
  longint odd_earliest [$];
  longint odd_latest [$];
  int odd_index = 0;

  longint cfg_hold_from = NEVER;

  function automatic int take_snapshot(int bank, bit all_unknown);
    int id;
    id = snap_next;
    snap_next = (snap_next + 1) % 64;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        snap_coef[id][lane][tap] = coef_model[bank][lane][tap];
        snap_known[id][lane][tap] = all_unknown ? 1'b0 : coef_known[bank][lane][tap];
      end
    end
    return id;
  endfunction

  function automatic int bank_snap_for(longint slice);
    for (int i = bank_seg_from.size() - 1; i >= 0; i--) begin
      if (bank_seg_from[i] <= slice) return bank_seg_snap[i];
    end
    return bank_seg_snap[0];
  endfunction

  function automatic logic [55:0] trim_for(longint slice, output bit known);
    for (int i = trim_seg_from.size() - 1; i >= 0; i--) begin
      if (trim_seg_from[i] <= slice) begin
        known = slice >= trim_seg_until[i];
        return trim_seg_value[i];
      end
    end
    known = 1'b0;
    return '0;
  endfunction

  function automatic void push_odd_taps(logic [55:0] taps, longint earliest, longint latest);
    odd_taps.push_back(taps);
    odd_earliest.push_back(earliest);
    odd_latest.push_back(latest);
  endfunction

  // Keep the taps of earlier launches, which the checker still judges after a core reset
  function automatic void reset_odd_taps(longint from);
    if (odd_taps.size() == 0) odd_index = 0;
    push_odd_taps(pack_taps(0, 4096, 0, 0), from, from);
  endfunction

  // Scoreboard arithmetic

  function automatic logic signed [15:0] branch_value(longint slice, int lane, int snap, output bit known);
    longint acc;
    int slot;
    acc = 0;
    slot = lane >> 1;
    known = 1'b1;
    for (int tap = 0; tap < TAPS; tap++) begin
      longint n;
      longint source;
      int ring;
      int value;
      if (snap_known[snap][lane][tap] && snap_coef[snap][lane][tap] == 0) continue;
      n = 4 * slice + slot - tap;
      source = n >>> 2;
      ring = int'(source & RMASK);
      if (source < 0 || x_id[ring] != source || x_kind[ring] == X_UNKNOWN) begin
        known = 1'b0;
        return '0;
      end
      if (x_kind[ring] == X_DATA) begin
        value = int'(x_sample[ring][int'(n & 3)]);
        if (value != 0) begin
          if (!snap_known[snap][lane][tap]) begin
            known = 1'b0;
            return '0;
          end
          acc += longint'(value) * longint'(snap_coef[snap][lane][tap]);
        end
      end
    end
    return 16'(saturate(round_shift(acc, 10), 16));
  endfunction

  function automatic logic signed [13:0] trim_value(longint slice, int lane, logic [55:0] taps, bit taps_known,
                                                    output bit known);
    longint acc;
    int slot;
    int phase;
    acc = 0;
    slot = lane >> 1;
    phase = lane & 1;
    known = 1'b1;
    for (int i = 0; i < 4; i++) begin
      longint n;
      longint source;
      int ring;
      int index;
      int value;
      if (taps_known && tap_of(taps, i) == 0) continue;
      n = 4 * slice + slot - i;
      source = n >>> 2;
      ring = int'(source & RMASK);
      index = 2 * int'(n & 3) + phase;
      if (source < 0 || y_id[ring] != source || !y_known[ring][index]) begin
        known = 1'b0;
        return '0;
      end
      value = int'(y_val[ring][index]);
      if (value != 0) begin
        if (!taps_known) begin
          known = 1'b0;
          return '0;
        end
        acc += longint'(tap_of(taps, i)) * longint'(value);
      end
    end
    return 14'(saturate(round_shift(acc, 13), 14));
  endfunction

  function automatic void fill_branches(longint slice, int snap);
    int ring;
    ring = int'(slice & RMASK);
    y_id[ring] = slice;
    for (int lane = 0; lane < LANES; lane++) begin
      bit known;
      y_val[ring][lane] = branch_value(slice, lane, snap, known);
      y_known[ring][lane] = known;
    end
  endfunction

  function automatic void advance_odd_taps(longint launch);
    while (odd_index + 1 < odd_taps.size() && odd_latest[odd_index + 1] <= launch) odd_index++;
    if (odd_index > 64) begin
      repeat (odd_index - 8) begin
        void'(odd_taps.pop_front());
        void'(odd_earliest.pop_front());
        void'(odd_latest.pop_front());
      end
      odd_index = 8;
    end
  endfunction

  // Count the lanes of one launch that disagree with the given phase B taps, odd lanes only
  function automatic int odd_mismatches(longint slice, longint launch, logic [55:0] taps);
    int count;
    int ring;
    count = 0;
    ring = int'(launch & RMASK);
    if (obs_id[ring] != launch || !obs_ok[ring]) return 0;
    for (int lane = 1; lane < LANES; lane += 2) begin
      bit known;
      logic signed [13:0] expect_value;
      expect_value = trim_value(slice, lane, taps, 1'b1, known);
      if (known && expect_value != obs_lane[ring][lane]) count++;
    end
    return count;
  endfunction

  // Count every lane of one launch that disagrees with the scoreboard as it stands
  function automatic int launch_mismatches(longint slice, longint launch, logic [55:0] odd);
    int count;
    int ring;
    logic [55:0] even;
    bit even_known;
    count = 0;
    ring = int'(launch & RMASK);
    if (obs_id[ring] != launch || !obs_ok[ring]) return 0;
    even = trim_for(slice, even_known);
    for (int lane = 0; lane < LANES; lane++) begin
      bit known;
      logic signed [13:0] expect_value;
      if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
      else expect_value = trim_value(slice, lane, odd, 1'b1, known);
      if (known && expect_value != obs_lane[ring][lane]) count++;
    end
    return count;
  endfunction

  // DAC checker
  // It runs LAG cycles behind the design, so that a bank swap can be located before its outputs are judged.

  int dac_delay = -1;
  longint next_launch = -1;
  longint align_ref = -1;
  longint launches_checked = 0;
  longint samples_checked = 0;
  longint thr_from = NEVER;
  longint thr_to = NEVER;
  longint thr_slices = 0;
  longint thr_delivered = 0;
  int swaps_located = 0;

  bit vec_active = 1'b0;
  int vec_epoch = -1;
  longint vec_first_read = -1;
  int vec_rows = 0;
  int vec_data [];
  int vec_compared = 0;
  int vec_disagree = 0;
  int vec_new [];
  int vec_swap [];
  longint vec_swap_row = -1;

  function automatic void resolve_early_swaps(longint earliest_open);
    while (swap_lo.size() > 0 && swap_hi[0] < earliest_open) begin
      bank_seg_from.push_back(swap_hi[0]);
      bank_seg_snap.push_back(swap_snap[0]);
      void'(swap_lo.pop_front());
      void'(swap_hi.pop_front());
      void'(swap_ack.pop_front());
      void'(swap_snap.pop_front());
    end
  endfunction

  // List the samples that disagree at one alignment
  function automatic void show_alignment(int delay, int limit);
    int shown;
    logic [55:0] even;
    bit even_known;
    shown = 0;
    for (longint slice = align_ref - 8; slice <= align_ref + 56 && shown < limit; slice++) begin
      int ring;
      ring = int'((slice + delay) & RMASK);
      if (obs_id[ring] != slice + delay || !obs_ok[ring]) continue;
      even = trim_for(slice, even_known);
      for (int lane = 0; lane < LANES; lane++) begin
        bit known;
        logic signed [13:0] expect_value;
        if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
        else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
        if (!known || expect_value == obs_lane[ring][lane]) continue;
        $display("    slice %0d (read edge +%0d) lane %0d: expected %0d, got %0d", slice, slice - align_ref, lane,
                 expect_value, obs_lane[ring][lane]);
        shown++;
      end
    end
  endfunction

  function automatic void try_alignment();
    int found;
    int found_count;
    int best;
    int best_mismatch;
    int best_compared;
    bit odd_settled;
    if (align_ref < 0 || core_cycle < align_ref + 56 + MAX_DELAY + 8) return;
    resolve_early_swaps(align_ref - 24);
    if (swap_lo.size() > 0 || align_ref - 8 >= cfg_hold_from) begin
      align_ref = -1;
      return;
    end
    for (longint slice = align_ref - 24; slice <= align_ref + 56; slice++) fill_branches(slice, bank_snap_for(slice));
    advance_odd_taps(align_ref);
    odd_settled = odd_index + 1 == odd_taps.size() && odd_earliest[odd_index] < align_ref - 64;
    found = -1;
    found_count = 0;
    best = 0;
    best_mismatch = 1 << 30;
    best_compared = 0;
    for (int delay = 0; delay <= MAX_DELAY; delay++) begin
      int mismatch;
      int compared;
      int nonzero;
      logic [55:0] even;
      bit even_known;
      mismatch = 0;
      compared = 0;
      nonzero = 0;
      for (longint slice = align_ref - 8; slice <= align_ref + 56; slice++) begin
        int ring;
        ring = int'((slice + delay) & RMASK);
        if (obs_id[ring] != slice + delay || !obs_ok[ring]) continue;
        even = trim_for(slice, even_known);
        for (int lane = 0; lane < LANES; lane++) begin
          bit known;
          logic signed [13:0] expect_value;
          if (lane % 2 == 1 && !odd_settled) continue;
          if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
          else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
          if (!known) continue;
          compared++;
          if (expect_value != 0) nonzero++;
          if (expect_value != obs_lane[ring][lane]) mismatch++;
        end
      end
      if (verbose) $display("    alignment %0d cycles: %0d of %0d samples wrong, %0d nonzero", delay + 3, mismatch, compared, nonzero);
      if (mismatch == 0 && nonzero >= 8) begin
        if (found < 0) found = delay;
        found_count++;
      end
      if (mismatch < best_mismatch) begin
        best_mismatch = mismatch;
        best = delay;
        best_compared = compared;
      end
    end
    if (found_count >= 1) begin
      dac_delay = found;
      next_launch = align_ref - 64 + found;
      note($sformatf("DAC row launches the outputs of a slice %0d core cycles after its read edge slot, read to DAC %0d cycles",
                     found, found + 3));
      if (found_count > 1) bench_fault($sformatf("%0d read-to-DAC alignments fit the first data", found_count));
      align_ref = -1;
      return;
    end
    if (best_compared < 32) begin
      align_ref = -1;
      return;
    end
    show_alignment(best, 16);
    fail($sformatf("no read-to-DAC latency from 3 to %0d cycles fits the DAC output; the best, %0d cycles, leaves %0d of %0d samples wrong",
                   MAX_DELAY + 3, best + 3, best_mismatch, best_compared));
    dac_delay = best;
    next_launch = align_ref - 64 + best;
    align_ref = -1;
  endfunction

  function automatic void resolve_swap();
    longint low;
    longint high;
    int old_snap;
    int new_snap;
    int span;
    logic signed [15:0] old_value [512][LANES];
    logic signed [15:0] new_value [512][LANES];
    bit old_known [512][LANES];
    bit new_known [512][LANES];
    longint chosen;
    int best_mismatch;
    longint best;
    low = swap_lo[0];
    high = swap_hi[0];
    span = int'(high - low) + 8;
    if (span > 500) span = 500;
    old_snap = bank_snap_for(low);
    new_snap = swap_snap[0];
    for (int i = 0; i < span; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit known;
        old_value[i][lane] = branch_value(low + i, lane, old_snap, known);
        old_known[i][lane] = known;
        new_value[i][lane] = branch_value(low + i, lane, new_snap, known);
        new_known[i][lane] = known;
      end
    end
    chosen = -1;
    best_mismatch = 1 << 30;
    best = high;
    for (longint candidate = low; candidate <= high; candidate++) begin
      int mismatch;
      mismatch = 0;
      for (int i = 0; i < span; i++) begin
        longint slice;
        int ring;
        int save_index;
        slice = low + i;
        ring = int'(slice & RMASK);
        y_id[ring] = slice;
        for (int lane = 0; lane < LANES; lane++) begin
          y_val[ring][lane] = slice < candidate ? old_value[i][lane] : new_value[i][lane];
          y_known[ring][lane] = slice < candidate ? old_known[i][lane] : new_known[i][lane];
        end
        save_index = odd_index;
        advance_odd_taps(slice + dac_delay);
        mismatch += launch_mismatches(slice, slice + dac_delay, odd_taps[odd_index]);
        odd_index = save_index;
      end
      if (mismatch == 0) begin
        chosen = candidate;
        break;
      end
      if (mismatch < best_mismatch) begin
        best_mismatch = mismatch;
        best = candidate;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("bank swap: no single swap index makes every lane right; the best, n0 = 4*%0d, leaves %0d outputs wrong",
                     best, best_mismatch));
      chosen = best;
    end
    else begin
      swaps_located++;
      if (vec_active && vec_first_read >= 0) vec_swap_row = chosen - vec_first_read;
      note($sformatf("bank swap located at slice %0d (sample index n0 = 4*m), %0d core cycles before its acknowledge",
                     chosen, swap_ack[0] - chosen));
      if (chosen > swap_ack[0]) fail("bank swap took effect after the BANK write was acknowledged");
    end
    bank_seg_from.push_back(chosen);
    bank_seg_snap.push_back(new_snap);
    void'(swap_lo.pop_front());
    void'(swap_hi.pop_front());
    void'(swap_ack.pop_front());
    void'(swap_snap.pop_front());
  endfunction

  function automatic void check_launch(longint slice, longint launch);
    int ring;
    int slice_ring;
    logic [55:0] even;
    bit even_known;
    int good_lanes;
    bit compared_any;
    fill_branches(slice, bank_snap_for(slice));
    advance_odd_taps(launch);
    if (odd_mismatches(slice, launch, odd_taps[odd_index]) != 0) begin
      for (int candidate = odd_index + 1; candidate < odd_taps.size(); candidate++) begin
        if (odd_earliest[candidate] > launch) break;
        if (odd_mismatches(slice, launch, odd_taps[candidate]) == 0) begin
          odd_index = candidate;
          break;
        end
      end
    end
    even = trim_for(slice, even_known);
    ring = int'(launch & RMASK);
    slice_ring = int'(slice & RMASK);
    good_lanes = 0;
    compared_any = 1'b0;
    if (obs_id[ring] == launch && obs_ok[ring]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit known;
        logic signed [13:0] expect_value;
        if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
        else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
        if (!known) continue;
        compared_any = 1'b1;
        samples_checked++;
        if (expect_value != obs_lane[ring][lane]) begin
          string source;
          source = "zero input";
          if (x_kind[slice_ring] == X_DATA) source = "buffer data";
          if (x_kind[slice_ring] == X_BAD) source = "bad-CRC word";
          fail($sformatf("dac_data lane %0d at the core edge of %t: expected %0d, got %0d (slice %0d, %s)",
                         lane, core_edge_ns[ring], expect_value, obs_lane[ring][lane], slice, source));
        end
        else good_lanes++;
      end
      if (vec_active && vec_first_read >= 0) compare_vector_row(slice, launch, even, even_known);
    end
    if (compared_any) launches_checked++;
    if (slice >= thr_from && slice <= thr_to) begin
      thr_slices++;
      if (x_id[slice_ring] == slice && (x_kind[slice_ring] == X_DATA || x_kind[slice_ring] == X_BAD)) thr_delivered += good_lanes;
    end
  endfunction

  function automatic void compare_vector_row(longint slice, longint launch, logic [55:0] even, bit even_known);
    longint row;
    int ring;
    row = slice - vec_first_read;
    if (row < 0 || row >= vec_rows) return;
    ring = int'(launch & RMASK);
    vec_compared++;
    for (int lane = 0; lane < LANES; lane++) begin
      bit known;
      logic signed [13:0] expect_value;
      int row_value;
      int index;
      index = 8 * int'(row) + lane;
      row_value = vec_data[index];
      if (vec_swap_row >= 0 && row == vec_swap_row && index < vec_swap.size()) row_value = vec_swap[index];
      if (vec_swap_row >= 0 && row > vec_swap_row && index < vec_new.size()) row_value = vec_new[index];
      if (int'(obs_lane[ring][lane]) != row_value) begin
        fail($sformatf("dac.txt row %0d lane %0d at the core edge of %t: file %0d, got %0d",
                       row, lane, core_edge_ns[ring], row_value, obs_lane[ring][lane]));
      end
      if (lane % 2 == 0) expect_value = trim_value(slice, lane, even, even_known, known);
      else expect_value = trim_value(slice, lane, odd_taps[odd_index], 1'b1, known);
      if (known && int'(expect_value) != row_value) begin
        vec_disagree++;
        if (vec_disagree <= 4) begin
          fail($sformatf("scoreboard and dac.txt disagree at row %0d lane %0d: scoreboard %0d, file %0d",
                         row, lane, expect_value, row_value));
        end
      end
    end
  endfunction

  function automatic void run_checker();
    longint limit;
    if (dac_delay < 0) begin
      try_alignment();
      return;
    end
    limit = core_cycle - LAG;
    while (next_launch <= limit) begin
      longint slice;
      slice = next_launch - dac_delay;
      if (slice >= cfg_hold_from) return;
      if (swap_lo.size() > 0 && slice >= swap_lo[0]) begin
        if (core_cycle - dac_delay - 24 < swap_hi[0]) return;
        resolve_swap();
      end
      check_launch(slice, next_launch);
      next_launch++;
    end
  endfunction

  // Buffer model of the current fill

  int epoch = 0;
  buffer_word_t ep_word [$];
  bit ep_bad [$];
  int ep_committed = 0;
  int ep_reads = 0;
  real frame_commit_ns [$];
  int frame_words [$];
  int frames_total = 0;

  bit reading = 1'b0;
  longint last_read_cycle = -100;
  real last_read_ns = -FAR;
  longint first_read_cycle = -1;
  real transition_until_ns = -FAR;
  int transition_reads = 0;
  real start_due_ns = FAR;
  int target_model = TARGET_RESET;
  int target_low = TARGET_RESET;
  int target_high = TARGET_RESET;
  int target_alternative = -1;
  int reads_total = 0;
  int underruns_seen = 0;
  int read_sessions = 0;
  int unsigned probe_seen = 0;
  bit probe_started = 1'b0;

  function automatic int visible_words(real when);
    int count;
    real start;
    real last_end;
    count = 0;
    last_end = -FAR;
    for (int f = 0; f < frame_commit_ns.size(); f++) begin
      int shown;
      start = frame_commit_ns[f] > last_end ? frame_commit_ns[f] : last_end;
      shown = int'($floor((when - start) / pcs_period)) - 12;
      if (shown < 0) shown = 0;
      if (shown > frame_words[f]) shown = frame_words[f];
      count += shown;
      last_end = start + frame_words[f] * pcs_period;
      if (shown < frame_words[f]) break;
    end
    return count;
  endfunction

  function automatic void end_epoch(bit by_pcs);
    epoch++;
    ep_word.delete();
    ep_bad.delete();
    ep_committed = 0;
    ep_reads = 0;
    frame_commit_ns.delete();
    frame_words.delete();
    if (by_pcs) begin
      if (reading) underrun_event($realtime, $realtime + 4.0 * quarter_ns + 20.0);
      transition_until_ns = $realtime + 3.5 * quarter_ns;
      transition_reads = 0;
    end
    reading = 1'b0;
    start_due_ns = FAR;
  endfunction

  function automatic void set_slice(longint slice, byte kind, buffer_word_t word, int part);
    int ring;
    ring = int'(slice & RMASK);
    x_id[ring] = slice;
    x_kind[ring] = kind;
    for (int s = 0; s < 4; s++) x_sample[ring][s] = kind == X_DATA ? 12'(sample_of(word, 4 * part + s)) : 12'sd0;
  endfunction

  function automatic void read_event(longint edge_cycle);
    real now;
    buffer_word_t word;
    byte kind;
    now = core_edge_ns[int'(edge_cycle & RMASK)];
    if (edge_cycle - last_read_cycle < 4) fail($sformatf("two buffer reads %0d core cycles apart", edge_cycle - last_read_cycle));
    last_read_cycle = edge_cycle;
    last_read_ns = now;
    reads_total++;
    if (!obs_sync[int'(edge_cycle & RMASK)] && bench_started) fail("a buffer read edge is not the cycle that dac_sync marks");
    if (core_fall_ns > now && core_fall_ns - now < core_period) begin
      for (int part = 0; part < 4; part++) set_slice(edge_cycle + part, X_UNKNOWN, '0, part);
      x_written_until = edge_cycle + 3;
      return;
    end
    if (!rst_core_n || edge_cycle < core_rise_cycle + 8) begin
      if (bench_started) fail("the buffer was read while the core logic was in reset");
      for (int part = 0; part < 4; part++) set_slice(edge_cycle + part, X_UNKNOWN, '0, part);
      x_written_until = edge_cycle + 3;
      return;
    end
    if (now < transition_until_ns) begin
      transition_reads++;
      for (int part = 0; part < 4; part++) set_slice(edge_cycle + part, X_UNKNOWN, '0, part);
      x_written_until = edge_cycle + 3;
      return;
    end
    if (!reading) begin
      if (ep_committed - ep_reads < target_low) begin
        fail($sformatf("reading started with %0d committed unread words, below the fill target %0d",
                       ep_committed - ep_reads, target_low));
      end
      reading = 1'b1;
      read_sessions++;
      start_due_ns = FAR;
      if (first_read_cycle < 0) first_read_cycle = edge_cycle;
    end
    if (ep_reads >= ep_committed) begin
      fail($sformatf("read of buffer word %0d of this fill, but only %0d are committed (an old word replayed or an uncommitted one read)",
                     ep_reads, ep_committed));
      kind = X_UNKNOWN;
      word = '0;
    end
    else begin
      word = ep_word[ep_reads];
      kind = ep_bad[ep_reads] ? X_BAD : X_DATA;
    end
    if (vec_active && vec_first_read < 0 && epoch == vec_epoch) vec_first_read = edge_cycle;
    if (dac_delay < 0 && align_ref < 0 && kind == X_DATA && word != '0) align_ref = edge_cycle;
    ep_reads++;
    for (int part = 0; part < 4; part++) set_slice(edge_cycle + part, kind, word, part);
    x_written_until = edge_cycle + 3;
  endfunction

  // Status flags and counters

  // Events are kept in flat queues tagged with their flag or counter
  real st_early [$];
  real st_late [$];
  byte st_bit [$];
  bit st_maybe [$];
  real st_clear_req [5];
  real st_clear_ack [5];

  real cnt_early [$];
  real cnt_late [$];
  byte cnt_slot [$];
  bit cnt_maybe [$];
  real cnt_reset_until [6];
  int cnt_last [6];
  bit cnt_last_valid [6];

  function automatic void status_event(int bit_index, real early, real late, bit maybe);
    st_early.push_back(early);
    st_late.push_back(late);
    st_bit.push_back(8'(bit_index));
    st_maybe.push_back(maybe);
  endfunction

  function automatic void status_clear(int bit_index, real request, real acknowledge);
    for (int i = st_early.size() - 1; i >= 0; i--) begin
      if (int'(st_bit[i]) == bit_index && st_late[i] < request) begin
        st_early.delete(i);
        st_late.delete(i);
        st_bit.delete(i);
        st_maybe.delete(i);
      end
    end
    st_clear_req[bit_index] = request;
    st_clear_ack[bit_index] = acknowledge;
  endfunction

  function automatic void count_event(int slot, real early, real late, bit maybe);
    cnt_early.push_back(early);
    cnt_late.push_back(late);
    cnt_slot.push_back(8'(slot));
    cnt_maybe.push_back(maybe);
  endfunction

  function automatic void clear_counter(int slot, real until_ns);
    for (int i = cnt_early.size() - 1; i >= 0; i--) begin
      if (int'(cnt_slot[i]) == slot) begin
        cnt_early.delete(i);
        cnt_late.delete(i);
        cnt_slot.delete(i);
        cnt_maybe.delete(i);
      end
    end
    cnt_reset_until[slot] = until_ns;
    cnt_last_valid[slot] = 1'b0;
  endfunction

  function automatic void underrun_event(real early, real late);
    underruns_seen++;
    count_event(CNT_UNDERRUN, early, late, 1'b0);
    status_event(ST_UNDERRUN, early, late, 1'b0);
  endfunction

  function automatic void pcs_event(int slot, int status_bit, real when, bit maybe);
    count_event(slot, when, when + 50.0, maybe);
    if (status_bit >= 0) status_event(status_bit, when, when + 50.0, maybe);
  endfunction

  function automatic void check_status(logic [31:0] value, real request, real acknowledge);
    for (int b = 0; b < 5; b++) begin
      bit must_set;
      bit must_clear;
      must_set = 1'b0;
      must_clear = 1'b1;
      for (int i = 0; i < st_early.size(); i++) begin
        if (int'(st_bit[i]) != b) continue;
        if (!st_maybe[i] && st_early[i] > st_clear_ack[b] && st_late[i] <= request) must_set = 1'b1;
        if (st_late[i] >= st_clear_req[b] && st_early[i] <= acknowledge) must_clear = 1'b0;
      end
      if (must_set && !value[b]) fail($sformatf("STATUS bit %0d reads 0 after an event that must have set it (STATUS 0x%h)", b, value));
      if (must_clear && value[b]) fail($sformatf("STATUS bit %0d reads 1 with no event since it was cleared (STATUS 0x%h)", b, value));
    end
    if (value[31:5] != 0) fail($sformatf("STATUS has unlisted bits set: 0x%h", value));
  endfunction

  function automatic void check_counter(int slot, logic [31:0] value, real request, real acknowledge, string name);
    int low;
    int high;
    int count;
    if (value[31:16] != 0) fail($sformatf("%s has bits above 15 set: 0x%h", name, value));
    if (request < cnt_reset_until[slot]) return;
    low = 0;
    high = 0;
    for (int i = 0; i < cnt_early.size(); i++) begin
      if (int'(cnt_slot[i]) != slot) continue;
      if (!cnt_maybe[i] && cnt_late[i] <= request) low++;
      if (cnt_early[i] <= acknowledge) high++;
    end
    count = int'(value[15:0]);
    if (count < low || count > high) begin
      for (int i = 0; i < cnt_early.size(); i++) begin
        if (int'(cnt_slot[i]) == slot) $display("    %s event at %t%s", name, cnt_early[i], cnt_maybe[i] ? " (may not count)" : "");
      end
      $display("    read requested at %t, acknowledged at %t", request, acknowledge);
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, count, low, high));
    end
    if (cnt_last_valid[slot] && count < cnt_last[slot]) fail($sformatf("%s went down from %0d to %0d", name, cnt_last[slot], count));
    cnt_last[slot] = count;
    cnt_last_valid[slot] = 1'b1;
  endfunction

  // Skew-error source and integrator model

  int skew_mode = SKEW_ZERO;
  int skew_constant = 0;
  int skew_bias = 0;
  int skew_noise = 0;
  int skew_quiet = 0;
  int skew_table [$];
  logic [15:0] skew_drive = '0;
  bit skew_enable_model = 1'b0;
  int skew_gain_model = 0;
  longint acc_model = 0;
  logic [55:0] odd_last_taps = pack_taps(0, 4096, 0, 0);
  longint last_sync_cycle = -1;
  bit sync_stable = 1'b0;
  longint acc_hist_cycle [$];
  longint acc_hist_value [$];
  longint err_hist_cycle [$];
  int err_hist_value [$];
  logic [31:0] skew_ctrl_model = '0;
  logic [31:0] skew_ctrl_alternative = '0;
  bit skew_ctrl_uncertain = 1'b0;
  int skew_words_added = 0;

  function automatic void reset_skew_model(longint from);
    acc_model = 0;
    skew_enable_model = 1'b0;
    skew_gain_model = 0;
    skew_ctrl_model = '0;
    skew_ctrl_uncertain = 1'b0;
    acc_hist_cycle.delete();
    acc_hist_value.delete();
    err_hist_cycle.delete();
    err_hist_value.delete();
    acc_hist_cycle.push_back(from);
    acc_hist_value.push_back(0);
    err_hist_cycle.push_back(from);
    err_hist_value.push_back(0);
    odd_last_taps = pack_taps(0, 4096, 0, 0);
    reset_odd_taps(from);
  endfunction

  function automatic void skew_quarter_edge(longint edge_cycle);
    int captured;
    int next;
    logic signed [15:0] held;
    held = skew_drive;
    captured = int'(held);
    if (skew_enable_model) begin
      acc_model = skew_clamp(acc_model + skew_step(captured, skew_gain_model));
      if (captured != 0) skew_words_added++;
    end
    err_hist_cycle.push_back(edge_cycle);
    err_hist_value.push_back(captured);
    acc_hist_cycle.push_back(edge_cycle);
    acc_hist_value.push_back(acc_model);
    if (acc_hist_cycle.size() > 600) begin
      repeat (100) begin
        void'(acc_hist_cycle.pop_front());
        void'(acc_hist_value.pop_front());
        void'(err_hist_cycle.pop_front());
        void'(err_hist_value.pop_front());
      end
    end
    if (lagrange_taps(acc_model) != odd_last_taps) begin
      odd_last_taps = lagrange_taps(acc_model);
      push_odd_taps(odd_last_taps, edge_cycle, edge_cycle + 48);
    end
    next = 0;
    if (skew_quiet == 0) begin
      case (skew_mode)
        SKEW_CONSTANT: next = skew_constant;
        SKEW_DRIFT: next = skew_bias + random_range(-skew_noise, skew_noise);
        SKEW_TABLE: next = skew_table.size() > 0 ? skew_table.pop_front() : 0;
        default: next = 0;
      endcase
    end
    skew_drive = 16'(next);
    dac_skew_err = 16'(next);
  endfunction

  // A register value sampled between two edges must be one the model held in that window
  function automatic bit history_holds(longint cycles [$], longint values [$], longint low, longint high, longint value);
    for (int i = cycles.size() - 1; i >= 0; i--) begin
      if (cycles[i] > high) continue;
      if (values[i] == value) return 1'b1;
      if (cycles[i] < low) return 1'b0;
    end
    return 1'b0;
  endfunction

  // Core clock monitor

  always @(negedge clk_core) core_monitor();

  function automatic void core_monitor();
    longint cycle;
    int ring;
    int unsigned reads_now;
    cycle = core_cycle;
    if (cycle < 0) return;
    ring = int'(cycle & RMASK);

    // Record the row launched at this cycle's edge
    obs_id[ring] = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [13:0] sample;
      for (int b = 0; b < 14; b++) sample[b] = dac_data[8 * b + lane];
      obs_lane[ring][lane] = sample;
    end
    obs_sync[ring] = dac_sync;
    obs_ok[ring] = bench_started && rst_core_n && !test_mode && cycle >= core_rise_cycle + 56;

    // Default slice, zeros unless a read wrote it
    if (cycle > x_written_until) begin
      set_slice(cycle, (!rst_core_n || cycle < core_rise_cycle + 20) ? X_UNKNOWN : X_ZERO, '0, 0);
      x_written_until = cycle;
    end

    // Follow dac_sync, which marks the quarter edges
    if (rst_core_n && !test_mode && cycle >= core_rise_cycle + 40 && bench_started) begin
      if (dac_sync) begin
        if (sync_stable && cycle - last_sync_cycle != 4) fail($sformatf("dac_sync came %0d cycles after the previous one", cycle - last_sync_cycle));
        if (last_sync_cycle >= 0 && cycle - last_sync_cycle == 4) sync_stable = 1'b1;
        last_sync_cycle = cycle;
      end
      else if (sync_stable && cycle - last_sync_cycle >= 4) fail("dac_sync missed a quarter period");
    end
    else begin
      sync_stable = 1'b0;
      last_sync_cycle = -1;
    end

    // Take buffer reads from the SRAM probe
    reads_now = fpi_sram_probe_pkg::reads;
    if (!probe_started) begin
      probe_seen = reads_now;
      probe_started = 1'b1;
    end
    else if (reads_now != probe_seen) begin
      int unsigned delta;
      delta = reads_now - probe_seen;
      probe_seen = reads_now;
      if (delta != 3 && bench_started) fail($sformatf("the SRAM probe counted %0d macro reads on one edge, expected 3", delta));
      if (bench_started) read_event(cycle);
    end

    // Drive the skew error from each quarter edge
    if (sync_stable && dac_sync) skew_quarter_edge(cycle);
    else if (!sync_stable) begin
      skew_drive = '0;
      dac_skew_err = '0;
    end

    // Find underruns and read starts
    if (reading && cycle - last_read_cycle >= 4) begin
      real now;
      int shown;
      now = $realtime;
      shown = visible_words(now - quarter_ns);
      if (shown > ep_reads) fail($sformatf("false underrun: reading stopped after %0d words while %0d were published", ep_reads, shown));
      reading = 1'b0;
      underrun_event(now - 2.0 * core_period, now + 25.0);
    end
    if (!reading && bench_started && rst_core_n && rst_pcs_n && cycle > core_rise_cycle + 40) begin
      real now;
      now = $realtime;
      if (visible_words(now) - ep_reads >= target_high && ep_committed > ep_reads) begin
        if (start_due_ns >= FAR) start_due_ns = now;
        else if (now - start_due_ns > 6.0 * quarter_ns + 20.0) begin
          fail($sformatf("reading did not start with %0d published words and a fill target of %0d", visible_words(now) - ep_reads, target_high));
          start_due_ns = FAR;
        end
      end
      else start_due_ns = FAR;
    end

    run_checker();
  endfunction

  // Reset pins and what each one does to the models

  int core_resets = 0;
  real core_fall_ns = -FAR;
  real core_rise_ns = -FAR;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = NEVER;
  real pcs_fall_ns = -FAR;
  real pcs_rise_ns = -FAR;
  real ctrl_fall_ns = -FAR;
  real ctrl_rise_ns = -FAR;

  always @(negedge rst_core_n) core_reset_asserted();
  always @(posedge rst_core_n) core_reset_released();
  always @(negedge rst_pcs_n) pcs_reset_asserted();
  always @(posedge rst_pcs_n) pcs_reset_released();
  always @(negedge rst_ctrl_n) ctrl_fall_ns = $realtime;
  always @(posedge rst_ctrl_n) ctrl_rise_ns = $realtime;

  function automatic void core_reset_asserted();
    real now;
    longint slice;
    now = $realtime;
    core_resets++;
    core_fall_ns = now;
    core_fall_cycle = core_cycle;
    core_rise_cycle = NEVER;
    end_epoch(1'b0);
    pcs_age_core_fall = 0;

    // Words of the last two clk_pcs cycles may still be in the write side when it sees the reset
    for (int i = 0; i < cnt_early.size(); i++) if (cnt_early[i] > now - 2.2 * pcs_period) cnt_maybe[i] = 1'b1;
    for (int i = 0; i < st_early.size(); i++) if (st_early[i] > now - 2.2 * pcs_period) st_maybe[i] = 1'b1;
    count_event(CNT_DROPPED, now, now + 50.0, 1'b1);
    count_event(CNT_DROPPED, now, now + 50.0, 1'b1);

    // Register block back to its reset values
    bank_model = 0;
    target_model = TARGET_RESET;
    target_low = TARGET_RESET;
    target_high = TARGET_RESET;
    target_alternative = -1;
    trim_a_model = pack_taps(0, 4096, 0, 0);
    for (int bank = 0; bank < 2; bank++)
      for (int lane = 0; lane < LANES; lane++)
        for (int tap = 0; tap < TAPS; tap++) coef_known[bank][lane][tap] = 1'b0;
    for (int b = 0; b < 5; b++) status_clear(b, now, FAR);
    clear_counter(CNT_UNDERRUN, FAR);

    // Mark the scoreboard state unknown until the release
    slice = core_cycle - MAX_DELAY - 16;
    swap_lo.delete();
    swap_hi.delete();
    swap_ack.delete();
    swap_snap.delete();
    bank_seg_from.push_back(slice);
    bank_seg_snap.push_back(take_snapshot(0, 1'b1));
    trim_seg_from.push_back(slice);
    trim_seg_until.push_back(NEVER);
    trim_seg_value.push_back(pack_taps(0, 4096, 0, 0));
    skew_enable_model = 1'b0;
  endfunction

  function automatic void core_reset_released();
    real now;
    now = $realtime;
    core_rise_ns = now;
    core_rise_cycle = core_cycle;
    for (int b = 0; b < 5; b++) st_clear_ack[b] = now + 16.0 * core_period + 30.0;
    cnt_reset_until[CNT_UNDERRUN] = now + 16.0 * core_period + 30.0;
    trim_seg_until[trim_seg_until.size() - 1] = core_cycle + 60;
    reset_skew_model(core_cycle + 20);
  endfunction

  function automatic void pcs_reset_asserted();
    real now;
    now = $realtime;
    pcs_fall_ns = now;

    // A PCS event within the flags' 50 ns window before the reset may be lost with the deframer's contents
    for (int i = 0; i < st_early.size(); i++) begin
      if (st_bit[i] != ST_UNDERRUN && st_bit[i] != ST_COEF_REFUSED && st_early[i] > now - 50.0) st_maybe[i] = 1'b1;
    end
    end_epoch(1'b1);
    mon_state = MON_WAIT_SOF;
    for (int slot = 0; slot < 6; slot++) if (slot != CNT_UNDERRUN) clear_counter(slot, FAR);
  endfunction

  function automatic void pcs_reset_released();
    real now;
    now = $realtime;
    pcs_rise_ns = now;
    for (int slot = 0; slot < 6; slot++) if (slot != CNT_UNDERRUN) cnt_reset_until[slot] = now + 60.0;
  endfunction

  // PCS driver and deframer model

  typedef struct packed {
    logic valid;
    logic sof;
    logic [255:0] data;
  } pcs_beat_t;

  pcs_beat_t pcs_queue [$];
  bit pcs_idle_random = 1'b1;
  int mon_state = MON_WAIT_SOF;
  int mon_length = 0;
  int mon_count = 0;
  logic [31:0] mon_crc = '0;
  logic [63:0] mon_granules [$];
  int pcs_age_pcs = 0;
  int pcs_age_core = 0;
  int pcs_age_core_fall = 1000;
  longint pcs_edges = 0;

  task automatic run_pcs_driver();
    forever begin
      @(posedge clk_pcs);
      pcs_edges++;
      pcs_edge(pcs_valid, pcs_sof, pcs_data);
      #(0.15 * pcs_period);
      if (pcs_queue.size() > 0) begin
        pcs_beat_t beat;
        beat = pcs_queue.pop_front();
        pcs_valid = beat.valid;
        pcs_sof = beat.sof;
        pcs_data = beat.data;
      end
      else begin
        pcs_valid = 1'b0;
        pcs_sof = pcs_idle_random ? random32() % 2 == 0 : 1'b0;
        pcs_data = pcs_idle_random ? random256() : '0;
      end
    end
  endtask

  function automatic void pcs_edge(logic valid, logic sof, logic [255:0] data);
    real now;
    now = $realtime;
    if (!rst_pcs_n) pcs_age_pcs = 0;
    else if (pcs_age_pcs < 1000) pcs_age_pcs++;
    if (!rst_core_n) begin
      pcs_age_core = 0;
      if (pcs_age_core_fall < 1000) pcs_age_core_fall++;
    end
    else if (pcs_age_core < 1000) pcs_age_core++;
    if (!valid) return;

    // Classify the word by the resets around it
    if (pcs_age_pcs <= 2) begin
      mon_state = MON_WAIT_SOF;
      return;
    end
    if (pcs_age_pcs <= 12) begin
      count_event(CNT_DROPPED, now, now + 50.0, 1'b1);
      if (sof) bench_fault("a frame started inside the release window of rst_pcs_n");
      mon_state = MON_WAIT_SOF;
      return;
    end
    if (!rst_core_n && pcs_age_core_fall <= 3) begin
      mon_word(sof, data, 1'b1);
      return;
    end
    if (!rst_core_n || pcs_age_core <= 2) begin
      count_event(CNT_DROPPED, now, now + 50.0, 1'b0);
      mon_state = MON_WAIT_SOF;
      return;
    end
    if (pcs_age_core <= 12) begin
      if (sof) bench_fault("a frame started inside the release window of rst_core_n");
      count_event(CNT_DROPPED, now, now + 50.0, 1'b0);
      mon_state = MON_WAIT_SOF;
      return;
    end
    mon_word(sof, data, 1'b0);
  endfunction

  function automatic void mon_word(logic sof, logic [255:0] data, bit maybe);
    real now;
    now = $realtime;
    if (maybe) count_event(CNT_DROPPED, now, now + 50.0, 1'b1);
    case (mon_state)
      MON_WAIT_SOF: begin
        if (!sof) begin
          if (!maybe) count_event(CNT_DROPPED, now, now + 50.0, 1'b0);
          return;
        end
        mon_header(data, maybe);
      end
      MON_IDLE, MON_SKIP: if (sof) mon_header(data, maybe);
      MON_PAYLOAD: begin
        if (sof) begin
          pcs_event(CNT_FRAME, ST_FRAME_ERROR, now, maybe);
          mon_header(data, maybe);
          return;
        end
        mon_crc = crc32_word(mon_crc, data);
        for (int g = 0; g < 4; g++) mon_granules.push_back(data[64*g +: 64]);
        mon_count++;
        if (mon_count == mon_length) mon_state = MON_CRC;
      end
      MON_CRC: begin
        if (sof) begin
          pcs_event(CNT_FRAME, ST_FRAME_ERROR, now, maybe);
          mon_header(data, maybe);
          return;
        end
        mon_commit(data[31:0] == ~mon_crc, maybe);
        mon_state = MON_IDLE;
      end
      default: mon_state = MON_WAIT_SOF;
    endcase
  endfunction

  function automatic void mon_header(logic [255:0] data, bit maybe);
    real now;
    int length;
    int need;
    int free;
    now = $realtime;
    length = int'(data[15:0]);
    if (length < 3 || length > 96 || length % 3 != 0) begin
      pcs_event(CNT_FRAME, ST_FRAME_ERROR, now, maybe);
      mon_state = MON_SKIP;
      return;
    end
    need = length * 4 / 3;
    free = BUFFER_WORDS - (ep_committed - ep_reads);
    if (!maybe && !reading && now - last_read_ns > 60.0) begin
      if (free < need) begin
        pcs_event(CNT_OVERFLOW, ST_OVERFLOW, now, 1'b0);
        mon_state = MON_SKIP;
        return;
      end
    end
    else if (!maybe) begin
      if (free + 3 < need) begin
        pcs_event(CNT_OVERFLOW, ST_OVERFLOW, now, 1'b0);
        mon_state = MON_SKIP;
        return;
      end
      if (free - 17 < need) bench_fault($sformatf("frame header at the overflow boundary (%0d words free, frame of %0d)", free, need));
    end
    mon_state = MON_PAYLOAD;
    mon_length = length;
    mon_count = 0;
    mon_crc = crc32_word(32'hFFFF_FFFF, data);
    mon_granules.delete();
  endfunction

  function automatic void mon_commit(bit good, bit maybe);
    real now;
    int words;
    now = $realtime;
    words = mon_length * 4 / 3;
    if (good) pcs_event(CNT_FRAMES, -1, now, maybe);
    else pcs_event(CNT_CRC, ST_CRC_ERROR, now, maybe);
    if (maybe) return;
    for (int b = 0; b < words; b++) begin
      ep_word.push_back({mon_granules[3*b+2], mon_granules[3*b+1], mon_granules[3*b]});
      ep_bad.push_back(!good);
    end
    ep_committed += words;
    frame_commit_ns.push_back(now);
    frame_words.push_back(words);
    frames_total++;
  endfunction

  // Sample sources and frame builder

  int source_mode = SRC_RANDOM;
  longint source_index = 0;
  real tone_phase [3] = '{0.3, 1.1, 2.4};

  function automatic int next_sample();
    int value;
    case (source_mode)
      SRC_TONES: begin
        real n;
        real sum;
        n = real'(source_index);
        sum = 520.0 * $sin(6.283185307 * 0.031 * n + tone_phase[0])
            + 430.0 * $sin(6.283185307 * 0.173 * n + tone_phase[1])
            + 300.0 * $sin(6.283185307 * 0.352 * n + tone_phase[2])
            + real'(random_range(-60, 60));
        value = int'(sum);
      end
      SRC_FULL: begin
        case (random32() % 4)
          0: value = 2047;
          1: value = -2048;
          2: value = (source_index / 16) % 2 == 0 ? 2047 : -2048;
          default: value = random_range(-2048, 2047);
        endcase
      end
      default: value = random_range(-2048, 2047);
    endcase
    source_index++;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value;
  endfunction

  function automatic buffer_word_t next_buffer_word();
    buffer_word_t word;
    for (int s = 0; s < 16; s++) word[12*s +: 12] = 12'(next_sample());
    return word;
  endfunction

  function automatic void push_beat(logic valid, logic sof, logic [255:0] data);
    pcs_beat_t beat;
    beat.valid = valid;
    beat.sof = sof;
    beat.data = data;
    pcs_queue.push_back(beat);
  endfunction

  function automatic void push_gaps(int gap_permille);
    while (gap_permille > 0 && int'(random32() % 1000) < gap_permille) begin
      push_beat(1'b0, pcs_idle_random ? random32() % 2 == 0 : 1'b0, pcs_idle_random ? random256() : '0);
    end
  endfunction

  // Frames are built by one server process, in the order of their requests
  typedef struct packed {
    logic [31:0] length;
    logic [31:0] kind;
    logic [31:0] gap;
    logic [31:0] sent;
  } frame_request_t;

  frame_request_t frame_requests [$];
  int frames_issued = 0;
  int frames_built = 0;
  event frame_done;

  // Queue a frame, or with sent >= 0 only its header and first payload words
  task automatic queue_frame(int length, int kind, int gap_permille, int sent = -1);
    frame_request_t request;
    int id;
    request.length = 32'(length);
    request.kind = 32'(kind);
    request.gap = 32'(gap_permille);
    request.sent = 32'(sent);
    id = frames_issued;
    frames_issued++;
    frame_requests.push_back(request);
    while (frames_built <= id) @(frame_done);
  endtask

  task automatic run_frame_server();
    forever begin
      frame_request_t request;
      wait (frame_requests.size() > 0);
      request = frame_requests.pop_front();
      build_frame(int'(request.length), int'(request.kind), int'(request.gap), int'(request.sent));
      frames_built++;
      ->frame_done;
    end
  endtask

  function automatic void build_frame(int length, int kind, int gap_permille, int sent);
    logic [255:0] header;
    logic [255:0] word;
    logic [31:0] crc;
    logic [63:0] granules [$];
    int payload;
    int flip;
    header = '0;
    header[15:0] = 16'(length);
    crc = crc32_word(32'hFFFF_FFFF, header);
    // Draw each flipped bit once, since the simulator may evaluate the index of a ^= twice
    if (kind == FRAME_BAD_HEADER) begin
      flip = 16 + random_range(0, 239);
      header[flip] = ~header[flip];
    end
    push_beat(1'b1, 1'b1, header);
    payload = (length >= 3 && length <= 96 && length % 3 == 0) ? length : (length > 96 ? 8 : length);
    if (sent >= 0 && sent < payload) payload = sent;
    for (int b = 0; b < (payload * 4 + 2) / 3; b++) begin
      buffer_word_t buffer_word;
      buffer_word = next_buffer_word();
      granules.push_back(buffer_word[63:0]);
      granules.push_back(buffer_word[127:64]);
      granules.push_back(buffer_word[191:128]);
    end
    for (int i = 0; i < payload; i++) begin
      word = {granules[4*i+3], granules[4*i+2], granules[4*i+1], granules[4*i]};
      crc = crc32_word(crc, word);
      if (kind == FRAME_BAD_PAYLOAD && i == payload / 2) begin
        flip = random_range(0, 255);
        word[flip] = ~word[flip];
      end
      push_gaps(gap_permille);
      push_beat(1'b1, 1'b0, word);
    end
    if (sent >= 0) return;
    word = pcs_idle_random ? random256() : '0;
    word[31:0] = ~crc;
    if (kind == FRAME_BAD_CRC) begin
      flip = random_range(0, 31);
      word[flip] = ~word[flip];
    end
    push_gaps(gap_permille);
    push_beat(1'b1, 1'b0, word);
  endfunction

  // Valid words without pcs_sof between frames, which the design must ignore
  function automatic void queue_loose_words(int count);
    for (int i = 0; i < count; i++) push_beat(1'b1, 1'b0, random256());
  endfunction

  task automatic pcs_drain();
    while (pcs_queue.size() > 0) @(posedge clk_pcs);
    wait_pcs(2);
  endtask

  function automatic bit pcs_side_settled();
    return rst_pcs_n && rst_core_n && pcs_age_pcs > 14 && pcs_age_core > 14;
  endfunction

  // Wait until a frame fits under the ceiling, then queue it
  task automatic send_paced(int length, int kind, int gap_permille, int ceiling);
    int words;
    words = length * 4 / 3;
    pcs_drain();
    while (ep_committed - ep_reads + words > ceiling || !pcs_side_settled()) @(posedge clk_pcs);
    queue_frame(length, kind, gap_permille);
  endtask

  // Background stream of frames

  bit stream_on = 1'b0;
  bit stream_busy = 1'b0;
  int stream_length_low = 96;
  int stream_length_high = 96;
  int stream_gap = 60;
  int stream_ceiling = 352;
  int stream_bad_permille = 0;

  task automatic run_stream();
    forever begin
      int length;
      int kind;
      wait (stream_on);
      stream_busy = 1'b1;
      length = 3 * random_range(stream_length_low / 3, stream_length_high / 3);
      pcs_drain();

      // Shorten a frame that would stall a buffer filling toward a target above the ceiling
      if (!reading && ep_committed - ep_reads + length * 4 / 3 > stream_ceiling && stream_ceiling - (ep_committed - ep_reads) >= 4) begin
        length = 3 * ((stream_ceiling - (ep_committed - ep_reads)) / 4);
      end
      kind = FRAME_GOOD;
      if (stream_bad_permille > 0 && int'(random32() % 1000) < stream_bad_permille) kind = random_range(FRAME_BAD_CRC, FRAME_BAD_HEADER);
      send_paced(length, kind, stream_gap, stream_ceiling);
      if (!stream_on) pcs_drain();
      stream_busy = 1'b0;
    end
  endtask

  task automatic start_stream(int low, int high, int gap_permille, int ceiling);
    stream_length_low = low;
    stream_length_high = high;
    stream_gap = gap_permille;
    stream_ceiling = ceiling;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    while (stream_busy) @(posedge clk_pcs);
    pcs_drain();
  endtask

  // Register port host

  bit ctrl_busy = 1'b0;
  int transfers_done = 0;
  int transfers_abandoned = 0;

  int resets_at_ack = 0;

  // Check the handshake where ctrl_ack rises and at every clk_ctrl cycle
  always @(posedge ctrl_ack) begin
    resets_at_ack = core_resets;
    if (bench_started) begin
      real now;
      now = $realtime;
      if (!ctrl_req) fail("ctrl_ack rose while ctrl_req was low");
      if (!rst_ctrl_n) fail("ctrl_ack rose while rst_ctrl_n was low");
      if (!rst_core_n && now - core_fall_ns > 0.05) fail("ctrl_ack rose while the register block was held in reset by rst_core_n");
      if (rst_core_n && now - core_rise_ns < 16.0 * core_period) fail("ctrl_ack rose before the half-domain register block left reset");
    end
  end

  always @(negedge clk_ctrl) begin
    if (trace_ctrl) $display("[%t] ctrl: rst_ctrl_n %b rst_core_n %b req %b we %b addr %h ack %b rdata %h", $realtime,
                             rst_ctrl_n, rst_core_n, ctrl_req, ctrl_we, ctrl_addr, ctrl_ack, ctrl_rdata);
    if (bench_started && ctrl_ack && !rst_ctrl_n && $realtime - ctrl_fall_ns > 2.5 * ctrl_period) begin
      fail("ctrl_ack stayed high while rst_ctrl_n was low");
    end
  end

  // Run one four-phase transfer, which rst_ctrl_n abandons unless hold is set
  task automatic ctrl_transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit done,
                               output real t_req, output real t_ack, output longint c_req, output longint c_ack,
                               input bit hold = 1'b0);
    int waited;
    while (ctrl_busy) @(negedge clk_ctrl);
    ctrl_busy = 1'b1;
    done = 1'b0;
    rdata = '0;
    t_ack = FAR;
    c_ack = NEVER;
    waited = 0;
    while (ctrl_ack !== 1'b0) begin
      @(negedge clk_ctrl);
      waited++;
      if (waited > 400) begin
        fail("watchdog: ctrl_ack stayed high before a new request");
        break;
      end
    end
    if (!hold) wait (rst_ctrl_n);
    @(posedge clk_ctrl);
    #(0.25 * ctrl_period);
    ctrl_we = we;
    ctrl_addr = addr;
    ctrl_wdata = wdata;
    ctrl_req = 1'b1;
    t_req = $realtime;
    c_req = core_cycle;
    waited = 0;
    forever begin
      @(negedge clk_ctrl);
      if (ctrl_ack) break;
      if (!hold && !rst_ctrl_n) begin
        ctrl_req = 1'b0;
        transfers_abandoned++;
        ctrl_busy = 1'b0;
        return;
      end
      waited++;
      if (waited > 1500) begin
        fail($sformatf("watchdog: no ctrl_ack %0d clk_ctrl cycles after a request to 0x%h", waited, addr));
        ctrl_req = 1'b0;
        ctrl_busy = 1'b0;
        return;
      end
    end
    rdata = ctrl_rdata;
    t_ack = $realtime;
    c_ack = core_cycle;
    done = 1'b1;
    transfers_done++;

    // Invert the command pins, which the protocol frees once ctrl_ack is high
    ctrl_we = !we;
    ctrl_addr = ~addr;
    ctrl_wdata = ~wdata;
    @(posedge clk_ctrl);
    #(0.25 * ctrl_period);
    ctrl_req = 1'b0;
    ctrl_wdata = random32();
    waited = 0;
    forever begin
      @(negedge clk_ctrl);
      if (!ctrl_ack) break;
      if (!we && ctrl_rdata !== rdata) fail("ctrl_rdata changed while ctrl_ack was high");
      waited++;
      if (waited > 400) begin
        fail("watchdog: ctrl_ack did not fall after ctrl_req fell");
        break;
      end
    end
    ctrl_busy = 1'b0;
  endtask

  // Register model

  int reads_at_request = 0;
  int epoch_at_request = 0;

  function automatic void model_begin(bit we, logic [11:0] addr, logic [31:0] wdata);
    reads_at_request = ep_reads;
    epoch_at_request = epoch;
    if (!we) return;
    if (addr == REG_BANK || (addr >= REG_TRIM_A0 && addr < REG_TRIM_A0 + 4)) cfg_hold_from = core_cycle - 64;
    if (addr == REG_FILL_TARGET) begin
      int next;
      next = clamp_target(wdata);
      target_low = next < target_model ? next : target_model;
      target_high = next > target_model ? next : target_model;
    end
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, real t_req, real t_ack,
                                      longint c_req, longint c_ack, bit reset_between);
    if (reset_between) begin
      t_req = core_rise_ns;
      c_req = core_rise_cycle;
    end
    case (addr)
      REG_STATUS: for (int b = 0; b < 5; b++) if (data[b]) status_clear(b, t_req, t_ack);
      REG_BANK: begin
        if (int'(data[0]) != bank_model) begin
          bank_model = int'(data[0]);
          swap_lo.push_back(c_req - 16);
          swap_hi.push_back(c_ack + 8);
          swap_ack.push_back(c_ack);
          swap_snap.push_back(take_snapshot(bank_model, 1'b0));
        end
      end
      REG_FILL_TARGET: begin
        target_model = clamp_target(data);
        target_low = target_model;
        target_high = target_model;
        target_alternative = -1;
      end
      REG_SKEW_CTRL: begin
        skew_ctrl_model = {16'h0, data[15:8], 7'h0, data[0]};
        skew_ctrl_uncertain = 1'b0;
        skew_enable_model = data[0];
        skew_gain_model = int'(data[15:8]);
      end
      default: begin
        if (addr >= REG_TRIM_A0 && addr < REG_TRIM_A0 + 4) begin
          int index;
          index = int'(addr - REG_TRIM_A0);
          trim_a_model[14*index +: 14] = data[13:0];
          trim_seg_from.push_back(c_req - MAX_DELAY - 8);
          trim_seg_until.push_back(c_ack + 48);
          trim_seg_value.push_back(trim_a_model);
        end
        else if (addr[11:8] == 4'h1) begin
          int bank;
          int lane;
          int tap;
          bank = int'(addr[7]);
          lane = int'(addr[6:4]);
          tap = int'(addr[3:0]);
          if (tap < TAPS) begin
            if (bank == bank_model) begin
              real early;
              early = t_req;

              // A write that a core reset interrupted is refused only after the reset has cleared STATUS
              if (reset_between && early <= st_clear_ack[ST_COEF_REFUSED]) early = st_clear_ack[ST_COEF_REFUSED] + 0.001;
              status_event(ST_COEF_REFUSED, early, early > t_ack ? early : t_ack, 1'b0);
            end
            else begin
              coef_model[bank][lane][tap] = data[13:0];
              coef_known[bank][lane][tap] = 1'b1;
            end
          end
        end
      end
    endcase
  endfunction

  // A transfer acknowledged just before a core reset
  // The reset has already put the model's registers back to their reset
  // values, so a write leaves only the outputs around it open, and a read is
  // checked only where the reset leaves the register as it was.
  function automatic void model_after_ack(bit we, logic [11:0] addr, logic [31:0] value, real t_req, real t_ack,
                                          longint c_req);
    if (we && addr == REG_BANK) begin
      bank_seg_from.push_back(c_req - 16);
      bank_seg_snap.push_back(take_snapshot(0, 1'b1));
    end
    else if (we && addr >= REG_TRIM_A0 && addr < REG_TRIM_A0 + 4) begin
      trim_seg_from.push_back(c_req - MAX_DELAY - 8);
      trim_seg_until.push_back(NEVER);
      trim_seg_value.push_back(pack_taps(0, 4096, 0, 0));
    end
    else if (!we && (addr == REG_ID || (addr >= REG_CRC_ERRORS && addr <= REG_FRAMES && addr != REG_UNDERRUNS))) begin
      model_read(addr, value, t_req, t_ack, c_req, c_req, 1'b0);
    end
  endfunction

  // An abandoned write may or may not have been carried out
  function automatic void model_abandon(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_FILL_TARGET) begin
      target_alternative = clamp_target(data);
      target_low = target_alternative < target_model ? target_alternative : target_model;
      target_high = target_alternative > target_model ? target_alternative : target_model;
    end
    else if (addr == REG_SKEW_CTRL) begin
      skew_ctrl_alternative = {16'h0, data[15:8], 7'h0, data[0]};
      skew_ctrl_uncertain = 1'b1;
    end
    else if (addr[11:8] == 4'h1 && int'(addr[3:0]) < TAPS && int'(addr[7]) != bank_model) begin
      coef_known[int'(addr[7])][int'(addr[6:4])][int'(addr[3:0])] = 1'b0;
    end
    else if (addr != REG_ID && addr != REG_FILL_LEVEL && !(addr >= REG_CRC_ERRORS && addr <= REG_FRAMES)) begin
      bench_fault($sformatf("an abandoned write to 0x%h leaves a state the bench does not track", addr));
    end
  endfunction

  function automatic void model_read(logic [11:0] addr, logic [31:0] value, real t_req, real t_ack,
                                     longint c_req, longint c_ack, bit reset_between);
    string name;
    name = $sformatf("register 0x%h", addr);
    if (reset_between) begin
      t_req = core_rise_ns;
      c_req = core_rise_cycle;
    end
    case (addr)
      REG_ID: if (value != ID_VALUE) fail($sformatf("ID reads 0x%h", value));
      REG_STATUS: check_status(value, t_req, t_ack);
      REG_BANK: if (value != 32'(bank_model)) fail($sformatf("BANK reads 0x%h, expected %0d", value, bank_model));
      REG_FILL_TARGET: begin
        if (value != 32'(target_model) && !(target_alternative >= 0 && value == 32'(target_alternative))) begin
          fail($sformatf("FILL_TARGET reads %0d, expected %0d", value, target_model));
        end
        target_model = int'(value);
        target_low = target_model;
        target_high = target_model;
        target_alternative = -1;
      end
      REG_FILL_LEVEL: begin
        int low;
        int high;
        if (value[31:10] != 0) fail($sformatf("FILL_LEVEL has bits above 9 set: 0x%h", value));
        if (epoch_at_request == epoch && t_req - 100.0 > pcs_fall_ns && t_req - 100.0 > core_fall_ns) begin
          low = visible_words(t_req) - ep_reads;
          high = ep_committed - reads_at_request;
          if (low < 0) low = 0;
          if (int'(value) < low || int'(value) > high) fail($sformatf("FILL_LEVEL reads %0d, expected %0d to %0d", value, low, high));
        end
      end
      REG_SKEW_CTRL: begin
        if (value != skew_ctrl_model && !(skew_ctrl_uncertain && value == skew_ctrl_alternative)) begin
          fail($sformatf("SKEW_CTRL reads 0x%h, expected 0x%h", value, skew_ctrl_model));
        end
        skew_ctrl_model = value;
        skew_ctrl_uncertain = 1'b0;
      end
      REG_SKEW_ACC: begin
        logic signed [19:0] acc;
        acc = value[19:0];
        if (value != {{12{value[19]}}, value[19:0]}) fail($sformatf("SKEW_ACC is not sign-extended from 20 bits: 0x%h", value));
        if (!history_holds(acc_hist_cycle, acc_hist_value, c_req - 8, c_ack, longint'(acc))) begin
          fail($sformatf("SKEW_ACC reads %0d, which the integrator did not hold between the request and the acknowledge (model %0d)",
                         acc, acc_model));
        end
      end
      REG_SKEW_ERR: begin
        logic signed [15:0] error_word;
        longint error_values [$];
        error_word = value[15:0];
        if (value != {{16{value[15]}}, value[15:0]}) fail($sformatf("SKEW_ERR is not sign-extended: 0x%h", value));
        foreach (err_hist_value[i]) error_values.push_back(longint'(err_hist_value[i]));
        if (!history_holds(err_hist_cycle, error_values, c_req - 8, c_ack, longint'(error_word))) begin
          fail($sformatf("SKEW_ERR reads %0d, which was not captured between the request and the acknowledge", error_word));
        end
      end
      REG_CRC_ERRORS: check_counter(CNT_CRC, value, t_req, t_ack, "CRC_ERRORS");
      REG_FRAME_ERRORS: check_counter(CNT_FRAME, value, t_req, t_ack, "FRAME_ERRORS");
      REG_OVERFLOWS: check_counter(CNT_OVERFLOW, value, t_req, t_ack, "OVERFLOWS");
      REG_DROPPED_WORDS: check_counter(CNT_DROPPED, value, t_req, t_ack, "DROPPED_WORDS");
      REG_UNDERRUNS: check_counter(CNT_UNDERRUN, value, t_req, t_ack, "UNDERRUNS");
      REG_FRAMES: check_counter(CNT_FRAMES, value, t_req, t_ack, "FRAMES");
      default: begin
        if (addr >= REG_TRIM_A0 && addr < REG_TRIM_A0 + 4) begin
          int index;
          index = int'(addr - REG_TRIM_A0);
          if (value != {18'h0, trim_a_model[14*index +: 14]}) begin
            fail($sformatf("TRIM_A%0d reads 0x%h, expected 0x%h", index, value, {18'h0, trim_a_model[14*index +: 14]}));
          end
        end
        else if (addr >= REG_TRIM_B0 && addr < REG_TRIM_B0 + 4) begin
          int index;
          bit found;
          index = int'(addr - REG_TRIM_B0);
          found = 1'b0;
          for (int i = odd_taps.size() - 1; i >= 0; i--) begin
            if (odd_earliest[i] > c_ack) continue;
            if (value == sign_extend14(odd_taps[i][14*index +: 14])) begin
              found = 1'b1;
              break;
            end
            if (odd_earliest[i] < c_req - 24) break;
          end
          if (!found) fail($sformatf("TRIM_B%0d reads 0x%h, not a tap the skew loop held in that window", index, value));
        end
        else if (addr[11:8] != 4'h1 && value != 0) begin
          fail($sformatf("unlisted address 0x%h reads 0x%h", addr, value));
        end
      end
    endcase
  endfunction

  // Register accesses are carried out by one server process, in the order of their requests
  typedef struct packed {
    logic we;
    logic [11:0] addr;
    logic [31:0] data;
    logic hold;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_issued = 0;
  int reg_completed = 0;
  event register_done;
  logic [31:0] reg_result_data [256];
  bit reg_result_done [256];

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit hold = 1'b0);
    reg_request_t request;
    int id;
    request.we = we;
    request.addr = addr;
    request.data = wdata;
    request.hold = hold;
    id = reg_issued;
    reg_issued++;
    reg_requests.push_back(request);
    while (reg_completed <= id) @(register_done);
    rdata = reg_result_data[id % 256];
    done = reg_result_done[id % 256];
  endtask

  task automatic run_register_server();
    forever begin
      reg_request_t request;
      logic [31:0] rdata;
      bit done;
      real t_req;
      real t_ack;
      longint c_req;
      longint c_ack;
      int resets_before;
      bit quiet;
      wait (reg_requests.size() > 0);
      request = reg_requests.pop_front();
      quiet = request.we && (request.addr == REG_SKEW_CTRL || request.addr == REG_BANK);
      if (quiet) begin
        skew_quiet++;
        wait_core(request.addr == REG_BANK ? 64 : 12);
      end
      resets_before = core_resets;
      model_begin(request.we, request.addr, request.data);
      ctrl_transfer(request.we, request.addr, request.data, rdata, done, t_req, t_ack, c_req, c_ack, request.hold);
      if (done && core_resets != resets_at_ack) model_after_ack(request.we, request.addr, rdata, t_req, t_ack, c_req);
      else if (done && request.we) model_write(request.addr, request.data, t_req, t_ack, c_req, c_ack, resets_at_ack != resets_before);
      else if (done) model_read(request.addr, rdata, t_req, t_ack, c_req, c_ack, resets_at_ack != resets_before);
      else if (request.we) model_abandon(request.addr, request.data);
      cfg_hold_from = NEVER;
      if (quiet) begin
        wait_core(12);
        skew_quiet--;
      end
      reg_result_data[reg_completed % 256] = rdata;
      reg_result_done[reg_completed % 256] = done;
      reg_completed++;
      ->register_done;
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
    if (!done) fail($sformatf("write to 0x%h was not acknowledged", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
    if (!done) fail($sformatf("read of 0x%h was not acknowledged", addr));
  endtask

  task automatic reg_check(logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic check_all_registers();
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_BANK);
    reg_check(REG_FILL_TARGET);
    reg_check(REG_FILL_LEVEL);
    reg_check(REG_SKEW_CTRL);
    reg_check(REG_SKEW_ACC);
    reg_check(REG_SKEW_ERR);
    for (int i = 0; i < 4; i++) reg_check(REG_TRIM_A0 + 12'(i));
    for (int i = 0; i < 4; i++) reg_check(REG_TRIM_B0 + 12'(i));
    for (int i = 0; i < 6; i++) reg_check(REG_CRC_ERRORS + 12'(i));
  endtask

  // Configuration helpers

  function automatic int coefficient(int set, int lane, int tap);
    real value;
    real center;
    real x;
    real window;
    int phase;
    phase = lane % 2;
    case (set)
      SET_INTERP, SET_INTERP_ALT: begin
        center = (TAPS - 1) / 2.0 + (phase == 0 ? -0.25 : 0.25) + (set == SET_INTERP_ALT ? 0.05 : 0.0);
        x = real'(tap) - center;
        window = 0.54 + 0.46 * $cos(3.141592654 * (real'(tap) - (TAPS - 1) / 2.0) / (TAPS / 2.0 + 0.5));
        value = (x == 0.0) ? 1.0 : $sin(3.141592654 * x * 0.9) / (3.141592654 * x * 0.9);
        value = value * window * 7400.0 * (1.0 + 0.004 * real'(lane / 2 - 1) * (real'(tap) - (TAPS - 1) / 2.0));
        if (set == SET_INTERP_ALT) value = value * 0.93;
        return int'(value);
      end
      SET_HOT: return 3000 + 97 * lane + 13 * tap;
      default: begin
        logic [31:0] hash;
        hash = 32'(set * 7919 + lane * 104729 + tap * 1299709 + seed * 15485863);
        hash = hash ^ (hash >> 13);
        hash = hash * 32'h5bd1_e995;
        hash = hash ^ (hash >> 15);
        return int'(hash % 16384) - 8192;
      end
    endcase
  endfunction

  // Write a bank; upper data bits carry junk, which the design must drop
  task automatic load_bank(int bank, int set, logic [7:0] lanes);
    note($sformatf("load bank %0d with coefficient set %0d, lanes mask 0x%h", bank, set, lanes));
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      for (int tap = 0; tap < TAPS; tap++) begin
        logic [31:0] data;
        data = random32();
        data[13:0] = 14'(coefficient(set, lane, tap));
        reg_write(REG_COEF + 12'(bank * 128 + lane * 16 + tap), data);
      end
    end
  endtask

  task automatic set_trim_a(logic [55:0] taps);
    for (int i = 0; i < 4; i++) reg_write(REG_TRIM_A0 + 12'(i), {18'h0, taps[14*i +: 14]});
  endtask

  // Lanes 6 and 7 in bank 1 with the reset trims make lanes 0 and 1 fully predictable
  task automatic setup_light();
    load_bank(1, SET_RANDOM, 8'hC0);
    reg_write(REG_BANK, 1);
  endtask

  task automatic pulse_reset(bit core, bit pcs, bit ctrl, real length_ns);
    if (core) rst_core_n = 1'b0;
    if (pcs) rst_pcs_n = 1'b0;
    if (ctrl) rst_ctrl_n = 1'b0;
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (pcs) rst_pcs_n = 1'b1;
    if (ctrl) rst_ctrl_n = 1'b1;
  endtask

  task automatic wait_reading(real timeout_ns, string what);
    real start;
    start = $realtime;
    while (!reading) begin
      @(negedge clk_core);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("watchdog: reading did not start within %0.0f ns (%s)", timeout_ns, what));
        return;
      end
    end
  endtask

  task automatic wait_underrun(real timeout_ns, string what);
    real start;
    start = $realtime;
    while (reading) begin
      @(negedge clk_core);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("watchdog: no underrun within %0.0f ns (%s)", timeout_ns, what));
        return;
      end
    end
  endtask

  task automatic wait_reads(int count, real timeout_ns);
    int target;
    real start;
    target = reads_total + count;
    start = $realtime;
    while (reads_total < target) begin
      @(negedge clk_core);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("watchdog: %0d buffer reads did not happen within %0.0f ns", count, timeout_ns));
        return;
      end
    end
  endtask

  // Let the buffer run empty and the checker pass every output
  task automatic settle(string what);
    stop_stream();
    if (reading) wait_underrun(20000.0, what);
    wait_core(LAG + MAX_DELAY + 80);
  endtask

  task automatic require(bit condition, string message);
    if (!condition) fail(message);
  endtask

  // Start every run with all resets together at the minimum length

  task automatic bench_start();
    real skew;
    rst_core_n = 1'b0;
    rst_pcs_n = 1'b0;
    rst_ctrl_n = 1'b0;
    #(MIN_RESET_NS);
    skew = real'(random32() % 3000) / 1000.0;
    case (random32() % 3)
      0: begin
        rst_core_n = 1'b1;
        #(skew);
        rst_pcs_n = 1'b1;
        rst_ctrl_n = 1'b1;
      end
      1: begin
        rst_pcs_n = 1'b1;
        #(skew);
        rst_ctrl_n = 1'b1;
        rst_core_n = 1'b1;
      end
      default: begin
        rst_ctrl_n = 1'b1;
        rst_core_n = 1'b1;
        rst_pcs_n = 1'b1;
      end
    endcase
    wait_ctrl(2);
    bench_started = 1'b1;
    note("resets released after the 40 ns minimum");
    reg_check(REG_ID);
    check_all_registers();
  endtask

  // Tests

  // Predict a header sent now as stored (1), refused (0) or open (-1)
  function automatic int header_outcome(int length);
    int need;
    int free;
    need = length * 4 / 3;
    free = BUFFER_WORDS - (ep_committed - ep_reads);
    if (free + 6 < need) return 0;
    if (free - 22 >= need) return 1;
    return -1;
  endfunction

  // Send frames as fast as the link allows, holding a header only while its outcome is open
  task automatic send_burst(int frames, int length, output int refused);
    refused = 0;
    for (int i = 0; i < frames; i++) begin
      pcs_drain();
      while (header_outcome(length) < 0 || !pcs_side_settled()) @(posedge clk_pcs);
      if (header_outcome(length) == 0) refused++;
      queue_frame(length, FRAME_GOOD, 0);
    end
    pcs_drain();
  endtask

  task automatic wait_committed_unread(int words, real timeout_ns);
    real start;
    start = $realtime;
    while (ep_committed - ep_reads < words) begin
      @(posedge clk_pcs);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("watchdog: the buffer did not fill to %0d words", words));
        return;
      end
    end
  endtask

  task automatic wait_fill_below(int words, real timeout_ns);
    real start;
    start = $realtime;
    while (ep_committed - ep_reads > words) begin
      @(negedge clk_core);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("watchdog: the buffer did not drain to %0d words", words));
        return;
      end
    end
  endtask

  // Prime the read-to-DAC alignment with a short stream
  task automatic prime_alignment();
    note("short stream to align the DAC output with the buffer reads");
    start_stream(24, 48, 100, TARGET_RESET + 96);
    wait_reading(4000.0, "first fill");
    wait_reads(40, 2000.0);
    stop_stream();
    wait_core(LAG + 120);
    require(dac_delay >= 0, "the DAC output could not be aligned to the buffer reads");
  endtask

  // Sustained workload

  task automatic test_workload();
    real window_start_ns;
    real window_end_ns;
    real rate;
    source_mode = SRC_TONES;
    pcs_idle_random = 1'b0;

    note("configure phase A trim for a delay of 1 - 600/4096 sample and load bank 1 in every lane");
    set_trim_a(lagrange_taps(-600 * 256));
    load_bank(1, SET_INTERP, 8'hFF);
    reg_write(REG_BANK, 1);
    reg_write(REG_SKEW_CTRL, 32'h0000_1801);
    skew_bias = 300;
    skew_noise = 1200;
    skew_mode = SKEW_DRIFT;

    note("stream frames of 72 to 96 payload words at the reset fill target");
    start_stream(72, 96, 40, TARGET_RESET + 150);
    wait_reading(6000.0, "workload fill");
    thr_from = first_read_cycle;
    window_start_ns = $realtime;

    note("load bank 0 in every lane while the stream runs");
    for (int lane = 0; lane < LANES; lane++) begin
      load_bank(0, SET_INTERP_ALT, 8'(1 << lane));
      reg_check(lane % 2 == 0 ? REG_FILL_LEVEL : REG_SKEW_ACC);
    end
    note("write the active bank, which must be refused, and taps past TAPS, which must be ignored");
    reg_write(REG_COEF + 12'(128 + 3 * 16 + 5), 32'h0000_1555);
    for (int tap = TAPS; tap < 16; tap++) reg_write(REG_COEF + 12'(2 * 16 + tap), random32());
    reg_check(REG_STATUS);

    note("swap to bank 0 in mid-stream");
    reg_write(REG_BANK, 0);
    for (int i = 0; i < 6; i++) begin
      wait_core(300);
      reg_check(REG_TRIM_B0 + 12'(i % 4));
      reg_check(i % 2 == 0 ? REG_SKEW_ERR : REG_FRAMES);
    end

    thr_to = core_cycle;
    window_end_ns = $realtime;
    note("stop the stream and let the buffer run out");
    settle("workload end");
    check_all_registers();
    require(underruns_seen == 1, $sformatf("the workload saw %0d underruns, expected only the final one", underruns_seen));
    require(swaps_located == 1, $sformatf("%0d bank swaps located in mid-stream, expected 1", swaps_located));
    require(skew_words_added > 100, "the skew loop integrated too few error words");
    rate = thr_slices > 0 ? real'(thr_delivered) / real'(thr_slices) : 0.0;
    $display("FIGURE dac_samples_per_cycle %0.2f", rate);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    note($sformatf("%0d of %0d core cycles in the window carried eight checked buffer samples",
                   thr_delivered / 8, thr_slices));
    require(rate >= 8.0, $sformatf("the workload delivered %0.2f DAC samples per core cycle", rate));
  endtask

  // Reference-model vectors

  function automatic bit comment_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic apply_register_file(string path, bit check);
    int file;
    string line;
    int lines;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      logic [31:0] address;
      logic [31:0] data;
      line = "";
      void'($fgets(line, file));
      if (comment_line(line)) continue;
      if ($sscanf(line, "%h %h", address, data) != 2) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      lines++;
      if (check) begin
        logic [31:0] value;
        reg_read(address[11:0], value);
        if (value != data) fail($sformatf("%s: register 0x%h reads 0x%h, the model expects 0x%h", path, address, value, data));
      end
      else reg_write(address[11:0], data);
    end
    $fclose(file);
    note($sformatf("%s: %0d lines", path, lines));
  endtask

  task automatic load_pcs_file(string path, output int beats);
    int file;
    string line;
    beats = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      int valid;
      int sof;
      logic [255:0] data;
      line = "";
      void'($fgets(line, file));
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d %d %h", valid, sof, data) != 3) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      push_beat(valid != 0, sof != 0, data);
      beats++;
    end
    $fclose(file);
  endtask

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_rows(input string path, output int rows [], output int count);
    int file;
    string line;
    int values [$];
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      int u [8];
      line = "";
      void'($fgets(line, file));
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d", u[0], u[1], u[2], u[3], u[4], u[5], u[6], u[7]) != 8) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      for (int lane = 0; lane < 8; lane++) values.push_back(u[lane]);
    end
    $fclose(file);
    count = values.size() / 8;
    rows = new[values.size()];
    foreach (values[i]) rows[i] = values[i];
  endtask

  task automatic load_skew_file(string path);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    skew_table.delete();
    while (!$feof(file)) begin
      int error;
      line = "";
      void'($fgets(line, file));
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d", error) != 1) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      skew_table.push_back(error);
    end
    $fclose(file);
  endtask

  task automatic run_case(string name);
    string directory;
    int beats;
    directory = {"tests/cases/", name, "/"};
    note($sformatf("case %s", name));
    apply_register_file({directory, "regs.txt"}, 1'b0);
    load_rows({directory, "dac.txt"}, vec_data, vec_rows);
    vec_new.delete();
    vec_swap.delete();
    vec_swap_row = -1;
    if (file_exists({directory, "regs_mid.txt"})) begin
      int count;
      load_rows({directory, "dac_new.txt"}, vec_new, count);
      load_rows({directory, "dac_swap.txt"}, vec_swap, count);
    end
    if (file_exists({directory, "skew.txt"})) begin
      load_skew_file({directory, "skew.txt"});
      note($sformatf("driving %0d words of skew.txt, one per quarter period", skew_table.size()));
      skew_mode = SKEW_TABLE;
      while (skew_table.size() > 0) wait_core(4);
      wait_core(64);
      skew_mode = SKEW_ZERO;
      wait_core(64);
    end
    wait_core(64);
    vec_active = 1'b1;
    vec_epoch = epoch;
    vec_first_read = -1;
    vec_compared = 0;
    vec_disagree = 0;
    load_pcs_file({directory, "pcs.txt"}, beats);
    note($sformatf("playing %0d clk_pcs cycles of pcs.txt against %0d rows of dac.txt", beats, vec_rows));
    if (file_exists({directory, "regs_mid.txt"})) begin
      while (pcs_queue.size() > beats / 2) @(posedge clk_pcs);
      apply_register_file({directory, "regs_mid.txt"}, 1'b0);
      require(vec_new.size() == vec_data.size(), {"case ", name, ": dac_new.txt and dac.txt differ in length"});
    end
    pcs_drain();
    settle({"case ", name});
    require(vec_first_read >= 0, $sformatf("case %s: no buffer word was read", name));
    require(vec_compared == vec_rows, $sformatf("case %s: %0d of %0d dac.txt rows compared", name, vec_compared, vec_rows));
    note($sformatf("case %s: %0d dac.txt rows matched, the scoreboard disagreed with the file on %0d samples",
                   name, vec_compared, vec_disagree));
    vec_active = 1'b0;
    apply_register_file({directory, "regs_after.txt"}, 1'b1);
  endtask

  task automatic test_vectors();
    string names [$];
    string current;
    pcs_idle_random = 1'b0;
    current = "";
    for (int i = 0; i <= case_names.len(); i++) begin
      if (i == case_names.len() || case_names[i] == ",") begin
        if (current.len() > 0) names.push_back(current);
        current = "";
      end
      else current = {current, case_names.substr(i, i)};
    end
    foreach (names[i]) begin
      if (i > 0) begin
        note("reset the core and PCS sides between cases");
        pulse_reset(1'b1, 1'b1, 1'b0, MIN_RESET_NS);
        wait_ctrl(20);
      end
      run_case(names[i]);
    end
  endtask

  // Frame tests

  task automatic test_frames();
    int underruns_before;
    int sessions_before;
    int bad_lengths [8] = '{0, 1, 2, 4, 95, 97, 99, 65535};
    int cut_after [5] = '{0, 1, 20, 47, 48};
    note("1100 valid words without a frame start, which wait for the first frame after reset and are dropped");
    queue_loose_words(1100);
    setup_light();
    reg_write(REG_FILL_TARGET, 64);
    pcs_drain();
    wait_pcs(30);
    reg_check(REG_DROPPED_WORDS);
    prime_alignment();

    note("good frames of every length with gaps, loose words and back-to-back pairs");
    for (int i = 0; i < 18; i++) begin
      int length;
      length = 3 * random_range(1, 32);
      send_paced(length, FRAME_GOOD, 250, 300);
      if (i % 3 == 0) queue_loose_words(random_range(1, 3));
      if (i % 4 == 1) queue_frame(3 * random_range(1, 8), FRAME_GOOD, 0);
    end

    note("a stream with a quarter of its frames carrying CRC errors, reading without a break");
    start_stream(6, 60, 80, 200);
    wait_reading(3000.0, "CRC phase");
    underruns_before = underruns_seen;
    sessions_before = read_sessions;
    stream_bad_permille = 250;
    wait_core(3400);
    stream_bad_permille = 0;
    wait_core(600);
    require(underruns_seen == underruns_before && read_sessions == sessions_before,
            "frames with bad CRC changed the buffer's delay (reading broke off)");
    stop_stream();
    reg_check(REG_CRC_ERRORS);
    reg_check(REG_FRAMES);

    note("frames with bad lengths and frames cut short by a new frame start");
    foreach (bad_lengths[i]) begin
      send_paced(3, FRAME_GOOD, 0, 300);
      queue_frame(bad_lengths[i], FRAME_GOOD, 100);
      queue_frame(3 * random_range(1, 10), FRAME_GOOD, 100);
    end
    foreach (cut_after[i]) begin
      send_paced(48, FRAME_GOOD, 0, 300);
      queue_frame(48, FRAME_GOOD, 100, cut_after[i]);
      queue_frame(3 * random_range(1, 10), FRAME_GOOD, 100);
    end
    pcs_drain();
    wait_core(200);
    reg_check(REG_FRAME_ERRORS);
    reg_check(REG_STATUS);

    note("600 headers of 3 payload words, each cut at once by a header of length 0");
    for (int i = 0; i < 600; i++) begin
      push_beat(1'b1, 1'b1, header_word(3));
      push_beat(1'b1, 1'b1, header_word(0));
    end
    pcs_drain();
    wait_core(100);
    reg_check(REG_FRAME_ERRORS);

    note("clear the CRC and frame error flags, then set them again");
    reg_write(REG_STATUS, 32'h0000_000C);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_check(REG_STATUS);
    send_paced(9, FRAME_BAD_CRC, 0, 300);
    send_paced(5, FRAME_GOOD, 0, 300);
    pcs_drain();
    wait_core(120);
    reg_check(REG_STATUS);

    note("read FRAMES while short frames commit back to back");
    start_stream(3, 3, 0, 120);
    for (int i = 0; i < 16; i++) reg_check(REG_FRAMES);
    for (int i = 0; i < 4; i++) reg_check(REG_UNDERRUNS);
    stop_stream();

    note("560 frames of 3 payload words back to back, every second one with a bad CRC");
    for (int i = 0; i < 560; i++) build_frame(3, i % 2 == 0 ? FRAME_GOOD : FRAME_BAD_CRC, 0, -1);
    pcs_drain();
    wait_core(200);
    reg_check(REG_CRC_ERRORS);
    reg_check(REG_FRAMES);

    note("clear STATUS.crc_error in every phase of a CRC error arriving");
    settle("acc_before the W1C sweep");
    reg_write(REG_FILL_TARGET, 200);
    for (int k = 0; k < 16; k++) begin
      fork
        begin
          #(real'(k) * 7.3);
          queue_frame(3, FRAME_BAD_CRC, 0);
        end
        begin
          #(40.0);
          reg_write(REG_STATUS, 32'h0000_0004);
        end
      join
      wait_core(8);
      reg_check(REG_STATUS);
    end
    reg_check(REG_CRC_ERRORS);
    reg_write(REG_FILL_TARGET, 64);
    send_paced(48, FRAME_GOOD, 0, 300);
  endtask

  // Buffer tests

  function automatic logic [255:0] header_word(int length);
    logic [255:0] header;
    header = '0;
    header[15:0] = 16'(length);
    return header;
  endfunction

  // Decide frames at the exact free space while the read side is at rest
  // The buffer holds 380 published words below a target of 384, so no read
  // moves the write side's copy of the read pointer until after the last
  // decisions below.
  task automatic fill_exactly();
    int committed_before;
    note("380 words at rest below a fill target of 384");
    reg_write(REG_FILL_TARGET, 384);
    queue_frame(96, FRAME_GOOD, 0);
    queue_frame(96, FRAME_GOOD, 0);
    queue_frame(93, FRAME_GOOD, 0);
    pcs_drain();
    wait_pcs(200);
    require(!reading && ep_committed - ep_reads == 380, "bench: the buffer is not at rest with 380 words");
    reg_check(REG_FILL_LEVEL);
    committed_before = ep_committed;

    note("a 128-word frame, a header 4 words too long, a frame that fills the last 4 words, and 151 refused headers");
    queue_frame(96, FRAME_GOOD, 0);
    push_beat(1'b1, 1'b1, header_word(6));
    build_frame(3, FRAME_GOOD, 0, -1);
    push_beat(1'b1, 1'b1, header_word(3));
    repeat (150) push_beat(1'b1, 1'b1, header_word(96));
    pcs_drain();
    require(ep_committed == committed_before + 132, "the buffer did not take exactly 512 words");
    reg_check(REG_OVERFLOWS);
    reg_check(REG_STATUS);
    settle("full buffer");
    reg_check(REG_OVERFLOWS);
    reg_check(REG_UNDERRUNS);
  endtask

  task automatic test_buffer();
    int refused;
    int values [9] = '{0, 1, 2, 383, 384, 385, 416, 511, 200};
    setup_light();
    prime_alignment();

    note("FILL_TARGET holds writes to 1..384");
    foreach (values[i]) begin
      reg_write(REG_FILL_TARGET, values[i]);
      reg_check(REG_FILL_TARGET);
    end

    note("a fill target of 1 word");
    reg_write(REG_FILL_TARGET, 1);
    send_paced(3, FRAME_GOOD, 0, 300);
    wait_reading(1000.0, "target 1");
    wait_underrun(1000.0, "target 1");
    reg_check(REG_STATUS);
    reg_check(REG_UNDERRUNS);
    reg_write(REG_STATUS, 32'h0000_0001);

    note("underrun, then refill to the target of 64");
    reg_write(REG_FILL_TARGET, 64);
    start_stream(12, 48, 150, 120);
    wait_reading(3000.0, "refill");
    wait_core(600);
    stop_stream();
    wait_underrun(3000.0, "stream stopped");
    reg_check(REG_STATUS);
    reg_check(REG_UNDERRUNS);
    reg_check(REG_FILL_LEVEL);
    start_stream(12, 48, 150, 120);
    wait_reading(3000.0, "second refill");
    wait_core(400);
    stop_stream();
    wait_underrun(3000.0, "stream stopped again");

    note("FILL_LEVEL with the buffer at rest below its target");
    reg_write(REG_FILL_TARGET, 384);
    send_paced(96, FRAME_GOOD, 0, 500);
    send_paced(96, FRAME_GOOD, 0, 500);
    pcs_drain();
    wait_pcs(160);
    reg_check(REG_FILL_LEVEL);

    note("a written target of 416 holds 384, and 128-word frames still reach it");
    reg_write(REG_FILL_TARGET, 416);
    reg_check(REG_FILL_TARGET);
    send_paced(96, FRAME_GOOD, 0, 500);
    wait_reading(2000.0, "three frames of 128 words and a target written as 416");

    note("frames back to back until the buffer refuses them");
    send_burst(10, 96, refused);
    note($sformatf("%0d frames certainly refused", refused));
    require(refused >= 1, "the overflow burst refused no frame");
    wait_core(100);
    reg_check(REG_OVERFLOWS);
    reg_check(REG_STATUS);
    send_burst(12, 3, refused);
    reg_check(REG_OVERFLOWS);
    settle("after the overflow burst");
    fill_exactly();

    note("long frames committed with the fill just below the target");
    reg_write(REG_FILL_TARGET, 200);
    for (int trial = 0; trial < 4; trial++) begin
      int below;
      below = 2 + 6 * trial;
      forever begin
        pcs_drain();
        if (ep_committed - ep_reads + 128 > 200 - below) break;
        queue_frame(96, FRAME_GOOD, 0);
      end
      forever begin
        pcs_drain();
        if (ep_committed - ep_reads + 4 > 200 - below) break;
        queue_frame(3, FRAME_GOOD, 0);
      end
      require(!reading, "reading started below the target");
      queue_frame(96, FRAME_GOOD, 0);
      wait_reading(2000.0, "long frame across the target");
      settle("long frame across the target");
    end

    note("long frames committed as the buffer is about to run empty");
    start_stream(96, 96, 0, 330);
    wait_reading(3000.0, "R1 refill");
    stop_stream();
    for (int trial = 0; trial < 8; trial++) begin
      int residue;
      residue = 12 + 5 * trial;
      wait_fill_below(residue + 72, 20000.0);
      queue_frame(96, FRAME_GOOD, 0);
      pcs_drain();
    end
    settle("near-empty commits");
    require(read_sessions > 0, "no read sessions");
    check_all_registers();
  endtask

  // Bank tests

  task automatic test_bank();
    logic [31:0] value;
    source_mode = SRC_FULL;
    note("bank 1 with random coefficients, phase A trim for a delay of 1 + 350/4096");
    set_trim_a(lagrange_taps(350 * 256));
    load_bank(1, SET_RANDOM, 8'hFF);
    reg_write(REG_BANK, 1);
    reg_write(REG_FILL_TARGET, 96);
    start_stream(24, 96, 80, 250);
    wait_reading(4000.0, "bank test fill");

    note("load bank 0 with the interpolator while bank 1 runs at full scale");
    load_bank(0, SET_INTERP, 8'hFF);
    note("swap 1: to bank 0");
    reg_write(REG_BANK, 0);
    wait_core(200);
    note("write the current bank again, which must change nothing");
    reg_write(REG_BANK, 0);
    wait_core(200);

    note("swap 2 to bank 1, then write bank 0 at once: the write must reach the new shadow bank");
    reg_write(REG_BANK, 1);
    reg_write(REG_COEF + 12'(2 * 16 + 4), 32'h0000_2ABC);
    reg_write(REG_COEF + 12'(5 * 16 + 11), 32'hFFFF_C123);
    reg_write(REG_COEF + 12'(128 + 6 * 16 + 0), 32'h0000_0777);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_0010);
    reg_check(REG_STATUS);
    note("swap 3: to bank 0 with the two new taps");
    reg_write(REG_BANK, 0);
    wait_core(300);

    note("write taps past TAPS in the shadow bank, then swap 4");
    for (int lane = 0; lane < LANES; lane++) reg_write(REG_COEF + 12'(128 + lane * 16 + TAPS + lane % (16 - TAPS)), random32());
    reg_check(REG_STATUS);
    reg_write(REG_BANK, 1);
    wait_core(300);
    reg_read(REG_BANK, value);

    note("swap 5 with random samples and a random phase A trim");
    source_mode = SRC_RANDOM;
    set_trim_a(pack_taps(random_range(-8192, 8191), random_range(-8192, 8191), random_range(-8192, 8191), random_range(-8192, 8191)));
    reg_write(REG_BANK, 0);
    wait_core(400);
    settle("bank test end");
    require(swaps_located == 5, $sformatf("%0d bank swaps located, expected 5", swaps_located));
    check_all_registers();
  endtask

  // Skew loop tests

  task automatic skew_phase(int error, int gain, int quarters, string what);
    longint acc_before;
    longint step;
    int added_before;
    note($sformatf("skew loop: error %0d, gain %0d for about %0d quarter periods (%s)", error, gain, quarters, what));
    acc_before = acc_model;
    added_before = skew_words_added;
    skew_constant = error;
    skew_mode = SKEW_CONSTANT;
    reg_write(REG_SKEW_CTRL, 32'(1 | (gain << 8)));
    for (int i = 0; i < 3; i++) begin
      wait_core(4 * quarters / 3);
      reg_check(REG_SKEW_ACC);
    end
    reg_write(REG_SKEW_CTRL, 32'(gain << 8));
    wait_core(64);
    reg_check(REG_SKEW_ACC);
    reg_check(REG_SKEW_ERR);
    for (int i = 0; i < 4; i++) reg_check(REG_TRIM_B0 + 12'(i));
    step = skew_step(error, gain);
    note($sformatf("integrator moved from %0d to %0d over %0d error words, step %0d per quarter period",
                   acc_before, acc_model, skew_words_added - added_before, step));
  endtask

  task automatic test_skew();
    source_mode = SRC_RANDOM;
    load_bank(1, SET_RANDOM, 8'hAA);
    reg_write(REG_BANK, 1);
    reg_write(REG_FILL_TARGET, 64);
    start_stream(24, 96, 80, 170);
    wait_reading(4000.0, "skew test fill");
    reg_check(REG_SKEW_ACC);
    for (int i = 0; i < 4; i++) reg_check(REG_TRIM_B0 + 12'(i));

    skew_phase(1000, 16, 120, "positive step");
    skew_phase(-3000, 200, 90, "negative step, rounded toward minus infinity");
    skew_phase(-1, 1, 40, "step of -1 from an error of -1");
    skew_phase(-32768, 255, 40, "negative clamp");
    require(acc_model == -(longint'(1) << 19), "the negative clamp was not reached");
    skew_phase(32767, 255, 60, "positive clamp");
    require(acc_model == (longint'(1) << 19) - 1, "the positive clamp was not reached");
    skew_phase(-20000, 40, 70, "back into range");
    skew_phase(12345, 0, 30, "gain 0");

    note("SKEW_CTRL keeps only its listed bits");
    skew_mode = SKEW_ZERO;
    reg_write(REG_SKEW_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_SKEW_CTRL);
    reg_write(REG_SKEW_CTRL, 32'h0000_0000);
    note("TRIM_A keeps 14 bits");
    set_trim_a(pack_taps(-1, 8191, -8192, 1));
    for (int i = 0; i < 4; i++) reg_check(REG_TRIM_A0 + 12'(i));

    note("a drifting error with the loop tracking while the odd lanes run");
    skew_bias = -500;
    skew_noise = 3000;
    skew_mode = SKEW_DRIFT;
    reg_write(REG_SKEW_CTRL, 32'h0000_2001);
    wait_core(1600);
    reg_check(REG_SKEW_ACC);
    reg_check(REG_TRIM_B0 + 12'd1);
    skew_mode = SKEW_ZERO;
    settle("skew test end");
    check_all_registers();
  endtask

  // Resets at three fill levels

  task automatic prepare_fill(int level);
    case (level)
      0: begin
        stop_stream();
        if (reading) wait_underrun(20000.0, "empty the buffer");
        wait_core(20);
      end
      1: begin
        stop_stream();
        if (reading) wait_underrun(20000.0, "empty the buffer");
        if (target_model != 48) reg_write(REG_FILL_TARGET, 48);
        queue_frame(36, FRAME_GOOD, 0);
        wait_reading(3000.0, "fill to the target");
      end
      default: begin
        if (target_model != 384) reg_write(REG_FILL_TARGET, 384);
        start_stream(90, 96, 0, 495);
        wait_reading(6000.0, "fill past 384");
        stream_ceiling = 495;
        stream_length_low = 3;
        stream_length_high = 6;
        wait_committed_unread(480, 4000.0);
        stop_stream();
      end
    endcase
  endtask

  task automatic reset_case(int kind, int level);
    string kinds [4] = '{"rst_pcs_n alone", "rst_core_n alone", "both, rst_pcs_n released first", "both, rst_core_n released first"};
    string levels [3] = '{"empty", "at the target", "near 512"};
    int reads_before;
    real length;
    prepare_fill(level);
    note($sformatf("R2: %s with the buffer %s (%0d committed unread words, %s)", kinds[kind], levels[level],
                   ep_committed - ep_reads, reading ? "reading" : "filling"));
    length = MIN_RESET_NS + real'(random32() % 20000) / 1000.0;
    case (kind)
      0: pulse_reset(1'b0, 1'b1, 1'b0, length);
      1: pulse_reset(1'b1, 1'b0, 1'b0, length);
      2: begin
        rst_core_n = 1'b0;
        #(real'(random32() % 5000) / 1000.0);
        rst_pcs_n = 1'b0;
        #(length);
        rst_pcs_n = 1'b1;
        #(5.0 + real'(random32() % 25000) / 1000.0);
        rst_core_n = 1'b1;
      end
      default: begin
        rst_pcs_n = 1'b0;
        #(real'(random32() % 5000) / 1000.0);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        #(5.0 + real'(random32() % 25000) / 1000.0);
        rst_pcs_n = 1'b1;
      end
    endcase
    reads_before = reads_total;
    wait_core(400);
    require(reads_total - reads_before <= 0, "the buffer was read after a reset with no new frame (old words replayed)");
    reg_check(REG_STATUS);
    reg_check(REG_UNDERRUNS);
    reg_check(REG_FILL_LEVEL);
    reg_check(REG_DROPPED_WORDS);
  endtask

  task automatic test_reset_buffer();
    setup_light();
    prime_alignment();
    for (int kind = 0; kind < 4; kind++) begin
      for (int level = 0; level < 3; level++) reset_case(kind, level);
    end
    note("reload after the core resets and check the samples of new frames");
    setup_light();
    reg_write(REG_FILL_TARGET, 48);
    start_stream(12, 48, 100, 80);
    wait_reading(3000.0, "after the R2 cases");
    wait_core(800);
    settle("R2 end");
    check_all_registers();
  endtask

  // Resets in mid-traffic

  // Release a reset just after the driver has put a frame start on the bus
  task automatic release_under_header(bit core, int length);
    while (pcs_queue.size() > 0) @(posedge clk_pcs);
    queue_frame(length, FRAME_GOOD, 0);
    @(posedge clk_pcs);
    #(0.3 * pcs_period);
    if (core) rst_core_n = 1'b1;
    else rst_pcs_n = 1'b1;
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;
    bit done;
    setup_light();
    reg_write(REG_FILL_TARGET, 64);
    prime_alignment();
    start_stream(24, 96, 100, 200);
    wait_reading(3000.0, "reset traffic fill");
    wait_core(300);

    note("rst_pcs_n alone in mid-stream, with a frame start in the first clk_pcs cycle after it");
    stop_stream();
    rst_pcs_n = 1'b0;
    #(MIN_RESET_NS);
    release_under_header(1'b0, 48);
    pcs_drain();
    start_stream(24, 96, 100, 200);
    wait_reading(3000.0, "after rst_pcs_n");
    wait_core(400);
    reg_check(REG_DROPPED_WORDS);
    reg_check(REG_STATUS);
    reg_check(REG_UNDERRUNS);
    reg_check(REG_FRAMES);

    note("rst_ctrl_n alone in mid-transfer and mid-stream");
    fork
      begin
        reg_access(1'b1, REG_SKEW_CTRL, 32'h0000_3700, value, done);
        require(!done, "a transfer survived rst_ctrl_n");
      end
      begin
        wait (ctrl_req);
        wait_ctrl(2);
        #(0.6 * ctrl_period);
        pulse_reset(1'b0, 1'b0, 1'b1, MIN_RESET_NS);
      end
    join
    reg_check(REG_SKEW_CTRL);
    note("a request raised while rst_ctrl_n is low is carried out once after it");
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, 60.0);
      begin
        #(12.0);
        reg_access(1'b1, REG_FILL_TARGET, 32'd80, value, done, 1'b1);
        require(done, "the request held through rst_ctrl_n was not acknowledged");
      end
    join
    reg_check(REG_FILL_TARGET);
    note("a request in the first clk_ctrl cycle after rst_ctrl_n ends");
    rst_ctrl_n = 1'b0;
    #(MIN_RESET_NS);
    fork
      begin
        reg_access(1'b1, REG_FILL_TARGET, 32'd64, value, done, 1'b1);
        require(done, "the request in the first cycle after rst_ctrl_n was not acknowledged");
      end
      begin
        @(posedge clk_ctrl);
        #(0.2 * ctrl_period);
        rst_ctrl_n = 1'b1;
      end
    join
    reg_check(REG_FILL_TARGET);
    wait_core(200);

    note("case 1: rst_core_n alone, ending in the middle of a frame");
    stop_stream();
    queue_frame(96, FRAME_GOOD, 300);
    wait_pcs(30);
    rst_core_n = 1'b0;
    #(MIN_RESET_NS + 10.0);
    require(pcs_queue.size() > 20, "bench: the frame ended acc_before the core reset did");
    rst_core_n = 1'b1;
    pcs_drain();
    wait_core(300);
    require(ep_committed == 0, "bench: the monitor stored a frame across a core reset");
    note("reload bank 1, then send frames after both resets ended");
    setup_light();
    reg_write(REG_FILL_TARGET, 64);
    start_stream(24, 96, 100, 200);
    wait_reading(3000.0, "after the core reset");
    wait_core(600);
    reg_check(REG_DROPPED_WORDS);
    reg_check(REG_STATUS);

    note("rst_core_n alone with a frame start and a request in the first cycles after it");
    stop_stream();
    rst_core_n = 1'b0;
    #(MIN_RESET_NS);
    fork
      release_under_header(1'b1, 12);
      begin
        reg_access(1'b0, REG_ID, '0, value, done, 1'b1);
        require(done, "the read in the first cycle after rst_core_n was not acknowledged");
      end
    join
    pcs_drain();
    wait_core(100);
    reg_check(REG_DROPPED_WORDS);
    reg_check(REG_BANK);

    note("case 3: rst_ctrl_n released first while rst_core_n holds the register block");
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    #(MIN_RESET_NS);
    rst_ctrl_n = 1'b1;
    fork
      begin
        #(20.0);
        reg_access(1'b1, REG_SKEW_CTRL, 32'h0000_5A00, value, done);
        require(done, "the write issued during rst_core_n was not acknowledged");
        require($realtime > core_rise_ns, "the write completed while rst_core_n was low");
      end
      begin
        #(300.0);
        rst_core_n = 1'b1;
      end
    join
    reg_check(REG_SKEW_CTRL);

    note("rst_core_n alone in mid-transfer: the host sees one acknowledge and the value stays");
    fork
      reg_write(REG_SKEW_CTRL, 32'h0000_2100);
      begin
        wait (ctrl_req);
        wait_ctrl(2);
        #(0.6 * ctrl_period);
        pulse_reset(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
      end
    join
    reg_check(REG_SKEW_CTRL);

    note("coefficient writes to the shadow bank that rst_core_n interrupts in five phases of the transfer");
    for (int k = 0; k < 5; k++) interrupted_write(REG_COEF + 12'(128 + 6 * 16 + 5), 32'h0000_1A50 + 32'(k), k);
    note("load the rest of lanes 6 and 7 in bank 1 and check the interrupted tap in the output");
    for (int lane = 6; lane < 8; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (lane == 6 && tap == 5) continue;
        reg_write(REG_COEF + 12'(128 + lane * 16 + tap), 32'(coefficient(SET_RANDOM, lane, tap)) & 32'h3FFF);
      end
    end
    reg_write(REG_BANK, 1);
    reg_write(REG_FILL_TARGET, 64);
    start_stream(24, 96, 100, 200);
    wait_reading(3000.0, "after the interrupted coefficient writes");
    wait_core(600);
    settle("interrupted coefficient writes");

    note("coefficient writes to bank 0 that rst_core_n interrupts, after which bank 0 is active and refuses them");
    for (int k = 0; k < 3; k++) begin
      reg_write(REG_BANK, 1);
      interrupted_write(REG_COEF + 12'(2 * 16 + 7), 32'h0000_0321, 2 * k);
    end
    check_all_registers();
  endtask

  // Pulse rst_core_n in a given clk_ctrl cycle of a write, then read STATUS
  task automatic interrupted_write(logic [11:0] addr, logic [31:0] data, int cycle);
    fork
      reg_write(addr, data);
      begin
        wait (ctrl_req);
        wait_ctrl(cycle);
        #(0.6 * ctrl_period);
        pulse_reset(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
      end
    join
    reg_check(REG_STATUS);
  endtask

  // Reset sweep over a register transfer

  task automatic test_sweep_ctrl();
    logic [31:0] value;
    bit done;
    setup_light();
    prime_alignment();
    for (int pass = 0; pass < 3; pass++) begin
      string names [3] = '{"rst_ctrl_n", "rst_core_n", "rst_ctrl_n and rst_core_n"};
      int steps;
      steps = 24;
      note($sformatf("%s at 40 ns, starting in each clk_ctrl cycle of a transfer", names[pass]));
      for (int k = 0; k < steps; k++) begin
        int cycle;
        cycle = k;
        fork
          reg_access(1'b1, REG_SKEW_CTRL, 32'((k + 1 + 40 * pass) << 8), value, done);
          begin
            wait (ctrl_req);
            wait_ctrl(cycle);
            @(posedge clk_ctrl);
            #((0.55 + 0.4 * real'(random32() % 1000) / 1000.0) * ctrl_period);
            pulse_reset(pass != 0, 1'b0, pass != 1, MIN_RESET_NS);
          end
        join
        wait_ctrl(4);
        reg_check(REG_SKEW_CTRL);
        if (k % 6 == 5) reg_check(REG_STATUS);
      end
    end
    run_test_mode();
    note("the data path after the sweep");
    setup_light();
    reg_write(REG_FILL_TARGET, 48);
    start_stream(12, 48, 100, 80);
    wait_reading(3000.0, "after the transfer sweep");
    wait_core(400);
    settle("transfer sweep end");
    check_all_registers();
  endtask

  // Test mode without scan shift
  // With test_mode high the divided clocks are clk_core, so only the register
  // port is judged. The DAC rows and dac_sync are not, because the
  // specification gives no sample timing for this mode.
  task automatic run_test_mode();
    stop_stream();
    if (reading) wait_underrun(5000.0, "before test mode");
    note("all resets low, test_mode raised, then the register port in test mode");
    rst_core_n = 1'b0;
    rst_pcs_n = 1'b0;
    rst_ctrl_n = 1'b0;
    #(MIN_RESET_NS / 2.0);
    test_mode = 1'b1;
    #(MIN_RESET_NS / 2.0);
    rst_core_n = 1'b1;
    rst_pcs_n = 1'b1;
    rst_ctrl_n = 1'b1;
    wait_ctrl(2);
    check_all_registers();
    reg_write(REG_FILL_TARGET, 77);
    reg_check(REG_FILL_TARGET);
    reg_write(REG_SKEW_CTRL, 32'h0000_5C00);
    reg_check(REG_SKEW_CTRL);
    reg_write(REG_TRIM_A0 + 12'd2, 32'h0000_2345);
    reg_check(REG_TRIM_A0 + 12'd2);
    reg_write(REG_COEF + 12'(128 + 3 * 16 + 9), 32'h0000_0ABC);
    reg_check(REG_STATUS);
    reg_write(REG_COEF + 12'(4 * 16 + 2), 32'h0000_0ABC);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_001F);
    reg_check(REG_STATUS);
    reg_check(REG_ID);

    note("all resets low, test_mode lowered, back to functional mode");
    rst_core_n = 1'b0;
    rst_pcs_n = 1'b0;
    rst_ctrl_n = 1'b0;
    #(MIN_RESET_NS / 2.0);
    test_mode = 1'b0;
    #(MIN_RESET_NS / 2.0);
    rst_core_n = 1'b1;
    rst_pcs_n = 1'b1;
    rst_ctrl_n = 1'b1;
    wait_ctrl(2);
    check_all_registers();
  endtask

  // Reset sweep over a frame
  // Each reset starts at every clk_pcs offset of one 6-word frame, from its
  // header through its publication, the read side's reads and the read
  // pointer's way back. The last offset is checked to lie past all of that.

  localparam int SWEEP_PCS_CYCLES = 40;
  localparam int SWEEP_COUNT_CYCLES = 26;
  localparam int SWEEP_BANK_CYCLES = 16;

  task automatic test_sweep_pcs();
    string names [3] = '{"rst_pcs_n", "rst_core_n", "both resets"};
    int reads_before;
    setup_light();
    prime_alignment();
    for (int k = 0; k < 3 * SWEEP_PCS_CYCLES; k++) begin
      int kind;
      kind = k % 3;
      if (target_model != 4) reg_write(REG_FILL_TARGET, 4);
      stop_stream();
      if (reading) wait_underrun(5000.0, "acc_before a sweep step");
      note($sformatf("%s at 40 ns, %0d clk_pcs cycles after a frame start", names[kind], k / 3));
      reads_before = reads_total;
      queue_frame(6, FRAME_GOOD, 0);
      @(posedge clk_pcs);
      wait_pcs(k / 3);
      #(real'(random32() % 2560) / 1000.0);

      // Check that the last offsets come after the read pointer's way back
      if (k / 3 == SWEEP_PCS_CYCLES - 1 && (reads_total - reads_before != 8 || $realtime - last_read_ns < 4.0 * pcs_period)) begin
        bench_fault($sformatf("the sweep ends %0.1f ns after the frame's last read, with %0d of its 8 words read",
                              $realtime - last_read_ns, reads_total - reads_before));
      end
      pulse_reset(kind != 0, kind != 1, 1'b0, MIN_RESET_NS);
      pcs_drain();
      wait_core(60);
      if (target_model != 4) reg_write(REG_FILL_TARGET, 4);
      send_paced(3, FRAME_GOOD, 0, 100);
      wait_reading(2000.0, "frame after a swept reset");
      wait_underrun(2000.0, "frame after a swept reset");
      reg_check(REG_FRAMES);
      if (k % 5 == 4) begin
        reg_check(REG_DROPPED_WORDS);
        reg_check(REG_UNDERRUNS);
      end
    end
    note("130 frames of 3 payload words, each read out to an underrun");
    for (int k = 0; k < 130; k++) begin
      send_paced(3, FRAME_GOOD, 0, 100);
      wait_reading(2000.0, "short frame before an underrun");
      wait_underrun(2000.0, "short frame before an underrun");
    end
    reg_check(REG_UNDERRUNS);
    reg_check(REG_STATUS);
    note("the data path after the sweep");
    setup_light();
    reg_write(REG_FILL_TARGET, 48);
    start_stream(12, 48, 100, 80);
    wait_reading(3000.0, "after the frame sweep");
    wait_core(400);
    settle("frame sweep end");
    check_all_registers();
  endtask

  // Resets in full traffic and across the other crossings

  // Wait until a frame is on the PCS bus while the buffer is being read
  task automatic wait_in_flight(real timeout_ns);
    real start;
    start = $realtime;
    while (!(reading && pcs_queue.size() > 4 && ctrl_req)) begin
      @(negedge clk_pcs);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("watchdog: no frame on the bus during a read and a transfer within %0.0f ns", timeout_ns));
        return;
      end
    end
  endtask

  // Pulse one reset at 40 ns while frames, buffer reads, the skew loop and register reads all run
  task automatic reset_in_traffic(int kind);
    string names [4] = '{"rst_pcs_n alone", "rst_core_n alone", "rst_ctrl_n alone", "all three resets together"};
    logic [11:0] addresses [8] = '{REG_STATUS, REG_FRAMES, REG_FILL_LEVEL, REG_SKEW_ACC, REG_CRC_ERRORS, REG_FRAME_ERRORS,
                                   REG_DROPPED_WORDS, REG_UNDERRUNS};
    bit core;
    bit pcs;
    bit ctrl;
    int lost;
    bit pulsed;
    pcs = kind == 0 || kind == 3;
    core = kind == 1 || kind == 3;
    ctrl = kind == 2 || kind == 3;
    wait_reading(4000.0, "traffic before a reset");
    wait_core(random_range(100, 400));
    note($sformatf("%s at 40 ns with frames, buffer reads, the skew loop and register reads running", names[kind]));
    lost = 0;
    pulsed = 1'b0;
    fork
      begin
        for (int i = 0; i < 8 || !pulsed; i++) begin
          logic [31:0] value;
          bit done;
          reg_access(1'b0, addresses[i % 8], '0, value, done);
          if (!done) lost++;
        end
      end
      begin
        wait (ctrl_req);
        wait_ctrl(random_range(0, 6));
        #(real'(random32() % 4000) / 1000.0);
        wait_in_flight(4000.0);
        pulse_reset(core, pcs, ctrl, MIN_RESET_NS);
        pulsed = 1'b1;
      end
    join
    if (!ctrl) require(lost == 0, "a register read was lost to a reset that leaves the register port running");
    else require(lost <= 1, $sformatf("rst_ctrl_n abandoned %0d register reads, at most the one in progress may be", lost));

    // Restore the configuration that a core reset cleared
    if (core) begin
      setup_light();
      reg_write(REG_SKEW_CTRL, 32'h0000_1801);
    end
    if (target_model != 64) reg_write(REG_FILL_TARGET, 64);
    wait_reading(6000.0, "traffic after a reset");
    wait_core(600);
    reg_check(REG_STATUS);
    reg_check(REG_CRC_ERRORS);
    reg_check(REG_FRAME_ERRORS);
    reg_check(REG_DROPPED_WORDS);
    reg_check(REG_FRAMES);
    reg_check(REG_UNDERRUNS);
    reg_check(REG_SKEW_CTRL);
    reg_check(REG_SKEW_ACC);
  endtask

  // Raise a request so that clk_ctrl samples it first at the given edge after a reset ends
  task automatic request_after_release(bit core, int cycle);
    logic [31:0] value;
    bit done;
    logic [31:0] data;
    data = 32'(20 + cycle + (core ? 40 : 0));
    if (core) rst_core_n = 1'b0;
    else rst_ctrl_n = 1'b0;
    #(MIN_RESET_NS);
    @(negedge clk_ctrl);
    fork
      begin
        @(posedge clk_ctrl);
        #((0.05 + 0.15 * real'(random32() % 1000) / 1000.0) * ctrl_period);
        if (core) rst_core_n = 1'b1;
        else rst_ctrl_n = 1'b1;
      end
      begin
        wait_ctrl(cycle);
        reg_access(1'b1, REG_FILL_TARGET, data, value, done, 1'b1);
        require(done, $sformatf("a request raised in clk_ctrl cycle %0d after %s ended was not acknowledged",
                                cycle, core ? "rst_core_n" : "rst_ctrl_n"));
      end
    join
    reg_check(REG_FILL_TARGET);
  endtask

  task automatic test_reset_cross();
    string names [3] = '{"rst_pcs_n", "rst_core_n", "both resets"};
    setup_light();
    reg_write(REG_FILL_TARGET, 64);
    prime_alignment();

    note("each reset alone, then all three, in full traffic with bad frames and the skew loop running");
    skew_bias = -200;
    skew_noise = 900;
    skew_mode = SKEW_DRIFT;
    reg_write(REG_SKEW_CTRL, 32'h0000_1801);
    stream_bad_permille = 150;
    start_stream(24, 96, 100, 200);
    for (int kind = 0; kind < 4; kind++) reset_in_traffic(kind);
    stream_bad_permille = 0;
    stop_stream();
    if (reading) wait_underrun(20000.0, "after the traffic resets");
    skew_mode = SKEW_ZERO;

    note("rst_pcs_n, rst_core_n and both at 40 ns, starting in each clk_pcs cycle of a frame with a bad CRC and its count's crossing");
    for (int k = 0; k < 3 * SWEEP_COUNT_CYCLES; k++) begin
      int kind;
      kind = k % 3;
      if (target_model != 4) reg_write(REG_FILL_TARGET, 4);
      reg_write(REG_STATUS, 32'h0000_001F);
      note($sformatf("%s at 40 ns, %0d clk_pcs cycles after the start of a frame with a bad CRC", names[kind], k / 3));
      queue_frame(3, FRAME_BAD_CRC, 0);
      @(posedge clk_pcs);
      wait_pcs(k / 3);
      #(real'(random32() % 2560) / 1000.0);
      if (k / 3 == SWEEP_COUNT_CYCLES - 1) begin
        real crc_ns;
        crc_ns = FAR;
        foreach (st_early[i]) if (st_bit[i] == ST_CRC_ERROR) crc_ns = st_early[i];
        if ($realtime - crc_ns < 50.0) bench_fault("the counter sweep ends inside the flags' 50 ns window after the CRC word");
      end
      pulse_reset(kind != 0, kind != 1, 1'b0, MIN_RESET_NS);
      pcs_drain();
      wait_core(60);
      if (reading) wait_underrun(2000.0, "bad frame after a swept reset");
      reg_check(REG_STATUS);
      reg_check(REG_CRC_ERRORS);
      if (k % 4 == 3) reg_check(REG_FRAMES);
    end

    note("BANK writes that rst_core_n interrupts, starting in each clk_ctrl cycle of the transfer");
    setup_light();
    for (int k = 0; k < SWEEP_BANK_CYCLES; k++) begin
      if (bank_model != 0) reg_write(REG_BANK, 0);
      note($sformatf("rst_core_n at 40 ns, starting in clk_ctrl cycle %0d of a BANK write", k));
      fork
        reg_write(REG_BANK, 1);
        begin
          wait (ctrl_req);
          wait_ctrl(k);
          @(posedge clk_ctrl);
          #((0.55 + 0.4 * real'(random32() % 1000) / 1000.0) * ctrl_period);
          if (k == SWEEP_BANK_CYCLES - 1 && (ctrl_req || ctrl_ack)) bench_fault("the BANK sweep ends inside the transfer");
          pulse_reset(1'b1, 1'b0, 1'b0, MIN_RESET_NS);
        end
      join
      reg_check(REG_BANK);
      if (k % 4 == 3) reg_check(REG_STATUS);
    end

    note("a request in each of the first clk_ctrl cycles after rst_ctrl_n ends");
    for (int cycle = 0; cycle < 4; cycle++) request_after_release(1'b0, cycle);
    note("a request in each of the first clk_ctrl cycles after rst_core_n ends, past the register block's release");
    for (int cycle = 0; cycle < 12; cycle++) request_after_release(1'b1, cycle);

    note("the data path after the sweeps");
    setup_light();
    reg_write(REG_FILL_TARGET, 48);
    start_stream(12, 48, 100, 80);
    wait_reading(3000.0, "after the crossing sweeps");
    wait_core(400);
    settle("crossing sweep end");
    check_all_registers();
  endtask

  // Run

  real run_limit_ns = 200000.0;

  initial begin : watchdog
    #(1.0);
    #(run_limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", run_limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_names));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) note("no +period_ns given, clk_core runs at 0.887784 ns");
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    trace_ctrl = $test$plusargs("trace_ctrl");
    quarter_ns = 4.0 * core_period;
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 8; i++) void'(random32());
    for (int b = 0; b < 5; b++) begin
      st_clear_req[b] = 0.0;
      st_clear_ack[b] = 0.0;
    end
    for (int slot = 0; slot < 6; slot++) begin
      cnt_reset_until[slot] = 0.0;
      cnt_last[slot] = 0;
      cnt_last_valid[slot] = 1'b0;
    end
    for (int i = 0; i < RING; i++) begin
      obs_id[i] = -1;
      x_id[i] = -1;
      y_id[i] = -1;
      x_kind[i] = X_UNKNOWN;
      obs_ok[i] = 1'b0;
      obs_sync[i] = 1'b0;
    end
    for (int bank = 0; bank < 2; bank++)
      for (int lane = 0; lane < LANES; lane++)
        for (int tap = 0; tap < TAPS; tap++) begin
          coef_model[bank][lane][tap] = '0;
          coef_known[bank][lane][tap] = 1'b0;
        end
    bank_seg_from.push_back(0);
    bank_seg_snap.push_back(take_snapshot(0, 1'b1));
    trim_seg_from.push_back(0);
    trim_seg_until.push_back(0);
    trim_seg_value.push_back(pack_taps(0, 4096, 0, 0));
    reset_skew_model(0);
    note($sformatf("seed %0d", seed));
    start_clocks();
    fork
      run_pcs_driver();
      run_stream();
      run_register_server();
      run_frame_server();
    join_none
    bench_start();
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "frames": test_frames();
      "buffer": test_buffer();
      "bank": test_bank();
      "skew": test_skew();
      "reset_buffer": test_reset_buffer();
      "reset_traffic": test_reset_traffic();
      "sweep_ctrl": test_sweep_ctrl();
      "sweep_pcs": test_sweep_pcs();
      "reset_cross": test_reset_cross();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Count the events that each counter holds since it was last cleared
  function automatic void show_counter_events();
    string names [6] = '{"CRC_ERRORS", "FRAME_ERRORS", "OVERFLOWS", "DROPPED_WORDS", "UNDERRUNS", "FRAMES"};
    string text;
    text = "counter events since the last clear:";
    for (int slot = 0; slot < 6; slot++) begin
      int count;
      count = 0;
      foreach (cnt_slot[i]) if (int'(cnt_slot[i]) == slot && !cnt_maybe[i]) count++;
      text = {text, $sformatf(" %s %0d", names[slot], count)};
    end
    note(text);
  endfunction

  task automatic finish_run();
    settle("end of run");
    if (dac_delay < 0) fail("the DAC output was never aligned to the buffer reads");
    else $display("FIGURE max_read_to_dac_cycles %0d", dac_delay + 3);
    note($sformatf("%0d DAC rows and %0d samples checked, %0d buffer reads, %0d frames committed, %0d transfers",
                   launches_checked, samples_checked, reads_total, frames_total, transfers_done));
    show_counter_events();
    if (samples_checked == 0) fail("no DAC sample was checked");
    if (dac_delay + 3 > 22) fail($sformatf("read to DAC takes %0d core cycles, over the specification's 22", dac_delay + 3));
    if (error_count != 0) begin
      $display("BENCH FAIL (%0d mismatches)", error_count);
      $error("%0d mismatches", error_count);
    end
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
