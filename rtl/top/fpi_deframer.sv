// PCS frame deframer

module fpi_deframer (
  input  logic         clk_pcs,
  input  logic         rst_pcs_sync_n,
  input  logic [255:0] word_data,
  input  logic         word_valid,
  input  logic         word_sof,
  input  logic         link_ready,
  input  logic [9:0]   free_words,
  output logic         store,
  output logic         commit,
  output logic         crc_bad,
  output logic         rewind,
  output logic         frame_error,
  output logic         overflow,
  output logic         dropped
);

  typedef enum logic [1:0] {
    WAIT_SOF,
    IDLE,
    PAYLOAD,
    CHECK
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [6:0]  remaining_q;
  logic [31:0] crc_q;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic        length_error_q;

  logic [15:0] length;
  logic        length_ok;
  logic [10:0] room;
  logic [10:0] need;
  logic        fits;
  logic        header;
  logic        in_frame;
  logic        accept;
  logic        crc_word;

  // Decode the header
  assign length = word_data[15:0];
  assign length_ok = length >= 16'd3 && length <= 16'd96 && length[6:0] % 7'd3 == 7'd0;

  // Compare L*4/3 words with the free space, scaled by 3
  assign room = {free_words, 1'b0} + {1'b0, free_words};
  assign need = {2'b00, length[6:0], 2'b00};
  assign fits = need <= room;

  // Classify the word
  assign header = word_valid && word_sof && link_ready;
  assign in_frame = state_q == PAYLOAD || state_q == CHECK;
  assign accept = header && length_ok && fits;
  assign store = word_valid && !word_sof && link_ready && state_q == PAYLOAD;
  assign crc_word = word_valid && !word_sof && link_ready && state_q == CHECK;

  // Events for the write side
  assign commit = crc_word;
  assign crc_bad = ~crc_q != word_data[31:0];
  assign rewind = header && in_frame;
  assign overflow = header && length_ok && !fits;
  assign dropped = word_valid && (!link_ready || (state_q == WAIT_SOF && !word_sof));

  // A bad length is counted one cycle late, so that it never meets the count of
  // the early start that the same header may cause.
  assign frame_error = rewind || length_error_q;

  // Frame state
  always_comb begin
    state_d = state_q;
    if (!link_ready) begin
      state_d = WAIT_SOF;
    end else if (accept) begin
      state_d = PAYLOAD;
    end else if (header) begin
      state_d = IDLE;
    end else if (store && remaining_q == 7'd1) begin
      state_d = CHECK;
    end else if (crc_word) begin
      state_d = IDLE;
    end
  end

  always_ff @(posedge clk_pcs) begin
    if (!rst_pcs_sync_n) begin
      state_q <= WAIT_SOF;
      length_error_q <= 1'b0;
    end else begin
      state_q <= state_d;
      length_error_q <= header && !length_ok;
    end
  end

  // Count payload words
  always_ff @(posedge clk_pcs) begin
    if (accept) begin
      remaining_q <= length[6:0];
    end else if (store) begin
      remaining_q <= remaining_q - 7'd1;
    end
  end

  // Run the CRC over header and payload
  assign crc_seed = header ? 32'hffff_ffff : crc_q;

  fpi_crc32_256 u_crc (
    .crc_in  (crc_seed),
    .data    (word_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk_pcs) begin
    if (accept || store) begin
      crc_q <= crc_next;
    end
  end

endmodule
