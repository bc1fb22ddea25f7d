// Latency buffer write side

module fpi_buffer_write (
  input  logic         clk_pcs,
  input  logic         rst_pcs_sync_n,
  input  logic         core_rst_in_pcs_n,
  input  logic         store,
  input  logic         commit,
  input  logic         crc_bad,
  input  logic         rewind,
  input  logic         frame_error,
  input  logic         overflow,
  input  logic         dropped,
  input  logic [9:0]   read_gray_sync,
  output logic         link_ready,
  output logic [9:0]   free_words,
  output logic [11:0]  sram_wen,
  output logic [6:0]   sram_waddr,
  output logic [9:0]   published_gray,
  output logic [127:0] bad_blocks,
  output logic [15:0]  crc_errors_gray,
  output logic [15:0]  frame_errors_gray,
  output logic [15:0]  overflows_gray,
  output logic [15:0]  dropped_words_gray,
  output logic [15:0]  frames_gray
);

  logic [1:0]   link_count_q;
  logic         both_running;
  logic         read_clear;
  logic [9:0]   read_binary;
  logic [9:0]   read_copy_q;
  logic [7:0]   write_block_q;
  logic [1:0]   write_phase_q;
  logic [7:0]   commit_block_q;
  logic [9:0]   commit_word;
  logic [9:0]   used_words;
  logic [9:0]   published_q;
  logic [9:0]   published_next;
  logic [6:0]   frame_start;
  logic [6:0]   frame_stop;
  logic         frame_wraps;
  logic [127:0] after_start;
  logic [127:0] before_stop;
  logic [127:0] in_frame;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [9:0] pointer_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray_to_binary(gray) + 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Wait for both resets to end
  assign both_running = rst_pcs_sync_n && core_rst_in_pcs_n;

  // The last step also waits for the read side's pointer to show 0. After a
  // core reset that pointer is only cleared once the quarter clock runs again.
  assign read_clear = read_gray_sync == 10'd0;

  always_ff @(posedge clk_pcs) begin
    if (!both_running) begin
      link_count_q <= 2'd0;
    end else if (link_count_q != 2'd3 && (link_count_q != 2'd2 || read_clear)) begin
      link_count_q <= link_count_q + 2'd1;
    end
  end

  assign link_ready = both_running && link_count_q == 2'd3;

  // Read pointer copy
  assign read_binary = pointer_to_binary(read_gray_sync);

  always_ff @(posedge clk_pcs) begin
    if (!link_ready) begin
      read_copy_q <= 10'd0;
    end else begin
      read_copy_q <= read_binary;
    end
  end

  // Free space for the header check
  assign commit_word = {commit_block_q, 2'b00};
  assign used_words = commit_word - read_copy_q;
  assign free_words = 10'd512 - used_words;

  // Write pointer in blocks of 4 words and granule phase
  always_ff @(posedge clk_pcs) begin
    if (!link_ready) begin
      write_block_q <= 8'd0;
      write_phase_q <= 2'd0;
    end else if (rewind) begin
      write_block_q <= commit_block_q;
      write_phase_q <= 2'd0;
    end else if (store && write_phase_q == 2'd2) begin
      write_block_q <= write_block_q + 8'd1;
      write_phase_q <= 2'd0;
    end else if (store) begin
      write_phase_q <= write_phase_q + 2'd1;
    end
  end

  // Write the granules of one PCS word to four different macros
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      sram_wen[i] = store && write_phase_q == 2'(i / 4);
    end
  end

  assign sram_waddr = write_block_q[6:0];

  // Commit a whole frame at its CRC word
  always_ff @(posedge clk_pcs) begin
    if (!link_ready) begin
      commit_block_q <= 8'd0;
    end else if (commit) begin
      commit_block_q <= write_block_q;
    end
  end

  // Mark the committed blocks good or bad
  // The read side samples these flags on clk_quarter. A flag is written before
  // its words are published, and only for blocks that the read side has finished.
  assign frame_start = commit_block_q[6:0];
  assign frame_stop = write_block_q[6:0];
  assign frame_wraps = frame_stop < frame_start;

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      after_start[b] = 7'(b) >= frame_start;
      before_stop[b] = 7'(b) < frame_stop;
      in_frame[b] = frame_wraps ? after_start[b] || before_stop[b] : after_start[b] && before_stop[b];
    end
  end

  always_ff @(posedge clk_pcs) begin
    for (int b = 0; b < 128; b++) begin
      if (commit && in_frame[b]) begin
        bad_blocks[b] <= crc_bad;
      end
    end
  end

  // Publish one word per cycle up to the committed pointer
  // Only this Gray register crosses to the read side, so it steps one bit at a time.
  assign published_next = published_q + 10'd1;

  always_ff @(posedge clk_pcs) begin
    if (!link_ready) begin
      published_q <= 10'd0;
      published_gray <= 10'd0;
    end else if (published_q != commit_word) begin
      published_q <= published_next;
      published_gray <= published_next ^ (published_next >> 1);
    end
  end

  // Check single-bit steps of the crossing pointer
  // These two flops feed only the assertion, so synthesis removes them. The
  // check waits for the link in both cycles, since neither flop has a reset.
  logic [9:0] published_gray_last;
  logic       link_ready_last;

  always_ff @(posedge clk_pcs) begin
    published_gray_last <= published_gray;
    link_ready_last <= link_ready;
  end

  always_ff @(posedge clk_pcs) begin
    if (link_ready && link_ready_last) begin
      published_single_step: assert ($countones(published_gray ^ published_gray_last) <= 1)
        else $error("published Gray pointer changed in more than one bit");
    end
  end

  // Count events in Gray code
  always_ff @(posedge clk_pcs) begin
    if (!rst_pcs_sync_n) begin
      crc_errors_gray <= 16'd0;
      frame_errors_gray <= 16'd0;
      overflows_gray <= 16'd0;
      dropped_words_gray <= 16'd0;
      frames_gray <= 16'd0;
    end else begin
      if (commit && crc_bad) begin
        crc_errors_gray <= gray_increment(crc_errors_gray);
      end
      if (frame_error) begin
        frame_errors_gray <= gray_increment(frame_errors_gray);
      end
      if (overflow) begin
        overflows_gray <= gray_increment(overflows_gray);
      end
      if (dropped) begin
        dropped_words_gray <= gray_increment(dropped_words_gray);
      end
      if (commit && !crc_bad) begin
        frames_gray <= gray_increment(frames_gray);
      end
    end
  end

endmodule
