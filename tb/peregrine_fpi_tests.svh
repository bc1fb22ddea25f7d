// Peregrine-FPI testbench scenarios

  // Outcome of a header sent now: 1 stored, 0 refused, -1 too close to call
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

  // ---------------------------------------------------------------------------------------------
  // Sustained workload: both banks, every lane, phase A trim and a tracking skew loop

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

  // ---------------------------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------------------------
  // Frames: good frames in every shape, CRC errors, length errors, cut frames, counters, W1C

  task automatic test_frames();
    int underruns_before;
    int sessions_before;
    int bad_lengths [8] = '{0, 1, 2, 4, 95, 97, 99, 65535};
    int cut_after [5] = '{0, 1, 20, 47, 48};
    setup_light();
    reg_write(REG_FILL_TARGET, 64);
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

  // ---------------------------------------------------------------------------------------------
  // Buffer: target clamp, target 1, underrun and refill, exact fill, case of 416, overflow, R1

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

    note("frames back to back until_slice the buffer refuses them");
    send_burst(10, 96, refused);
    note($sformatf("%0d frames certainly refused", refused));
    require(refused >= 1, "the overflow burst refused no frame");
    wait_core(100);
    reg_check(REG_OVERFLOWS);
    reg_check(REG_STATUS);
    send_burst(12, 3, refused);
    reg_check(REG_OVERFLOWS);
    settle("after the overflow burst");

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

  // ---------------------------------------------------------------------------------------------
  // Banks: swaps in mid-stream, refused writes, swap then write ordering, taps past TAPS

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

  // ---------------------------------------------------------------------------------------------
  // Skew loop: step per quarter period, rounding, clamps, Lagrange taps, odd-lane output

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

  // ---------------------------------------------------------------------------------------------
  // R2: each reset alone and both together, in both release orders, at three fill levels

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

  // ---------------------------------------------------------------------------------------------
  // Each reset alone in mid-traffic, the first access after each, cases 1 and 3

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
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Minimum-length resets swept over the cycles of a register transfer

  task automatic test_sweep_ctrl();
    logic [31:0] value;
    bit done;
    setup_light();
    prime_alignment();
    for (int pass = 0; pass < 3; pass++) begin
      string names [3] = '{"rst_ctrl_n", "rst_core_n", "rst_ctrl_n and rst_core_n"};
      int steps;
      steps = pass == 2 ? 12 : 24;
      note($sformatf("%s at 40 ns, starting in each clk_ctrl cycle of a transfer", names[pass]));
      for (int k = 0; k < steps; k++) begin
        int cycle;
        cycle = pass == 2 ? 2 * k : k;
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
    note("the data path after the sweep");
    setup_light();
    reg_write(REG_FILL_TARGET, 48);
    start_stream(12, 48, 100, 80);
    wait_reading(3000.0, "after the transfer sweep");
    wait_core(400);
    settle("transfer sweep end");
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Minimum-length resets swept over the cycles of a PCS frame and its publication

  task automatic test_sweep_pcs();
    string names [3] = '{"rst_pcs_n", "rst_core_n", "both resets"};
    setup_light();
    prime_alignment();
    for (int k = 0; k < 30; k++) begin
      int kind;
      kind = k % 3;
      if (target_model != 4) reg_write(REG_FILL_TARGET, 4);
      stop_stream();
      if (reading) wait_underrun(5000.0, "acc_before a sweep step");
      note($sformatf("%s at 40 ns, %0d clk_pcs cycles after a frame start", names[kind], k / 2));
      queue_frame(6, FRAME_GOOD, 0);
      @(posedge clk_pcs);
      wait_pcs(k / 2);
      #(real'(random32() % 2560) / 1000.0);
      pulse_reset(kind != 0, kind != 1, 1'b0, MIN_RESET_NS);
      pcs_drain();
      wait_core(60);
      if (target_model != 4) reg_write(REG_FILL_TARGET, 4);
      send_paced(3, FRAME_GOOD, 0, 100);
      wait_reading(2000.0, "frame after a swept reset");
      wait_underrun(2000.0, "frame after a swept reset");
      if (k % 5 == 4) begin
        reg_check(REG_DROPPED_WORDS);
        reg_check(REG_FRAMES);
        reg_check(REG_UNDERRUNS);
      end
    end
    note("the data path after the sweep");
    setup_light();
    reg_write(REG_FILL_TARGET, 48);
    start_stream(12, 48, 100, 80);
    wait_reading(3000.0, "after the frame sweep");
    wait_core(400);
    settle("frame sweep end");
    check_all_registers();
  endtask
