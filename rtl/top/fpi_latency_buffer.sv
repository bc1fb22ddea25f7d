// Latency buffer

module fpi_latency_buffer (
  input  logic         clk_pcs,
  input  logic         rst_pcs_sync_n,
  input  logic         core_rst_in_pcs_n,
  input  logic [255:0] pcs_data,
  input  logic         pcs_valid,
  input  logic         pcs_sof,
  input  logic         clk_quarter,
  input  logic         rst_quarter_sync_n,
  input  logic         pcs_rst_in_quarter_n,
  input  logic [8:0]   fill_target,
  output logic [191:0] rd_data,
  output logic         rd_zero,
  output logic [9:0]   fill_level,
  output logic         reading,
  output logic [15:0]  underruns,
  output logic [15:0]  crc_errors_gray,
  output logic [15:0]  frame_errors_gray,
  output logic [15:0]  overflows_gray,
  output logic [15:0]  dropped_words_gray,
  output logic [15:0]  frames_gray
);

  logic         store;
  logic         commit;
  logic         crc_bad;
  logic         rewind;
  logic         frame_error;
  logic         overflow;
  logic         dropped;
  logic         link_ready;
  logic [9:0]   free_words;
  logic [11:0]  sram_wen;
  logic [6:0]   sram_waddr;
  logic [9:0]   published_gray;
  logic [9:0]   published_gray_sync;
  logic [127:0] bad_blocks;
  logic [9:0]   read_gray;
  logic [9:0]   read_gray_sync;
  logic [3:0]   sram_ren;
  logic [6:0]   sram_raddr;
  logic [3:0]   read_select;
  logic [3:0][191:0] group_data;

  // Frames in
  fpi_deframer u_deframer (
    .clk_pcs        (clk_pcs),
    .rst_pcs_sync_n (rst_pcs_sync_n),
    .word_data      (pcs_data),
    .word_valid     (pcs_valid),
    .word_sof       (pcs_sof),
    .link_ready     (link_ready),
    .free_words     (free_words),
    .store          (store),
    .commit         (commit),
    .crc_bad        (crc_bad),
    .rewind         (rewind),
    .frame_error    (frame_error),
    .overflow       (overflow),
    .dropped        (dropped)
  );

  // Write side
  fpi_buffer_write u_write (
    .clk_pcs            (clk_pcs),
    .rst_pcs_sync_n     (rst_pcs_sync_n),
    .core_rst_in_pcs_n  (core_rst_in_pcs_n),
    .store              (store),
    .commit             (commit),
    .crc_bad            (crc_bad),
    .rewind             (rewind),
    .frame_error        (frame_error),
    .overflow           (overflow),
    .dropped            (dropped),
    .read_gray_sync     (read_gray_sync),
    .link_ready         (link_ready),
    .free_words         (free_words),
    .sram_wen           (sram_wen),
    .sram_waddr         (sram_waddr),
    .published_gray     (published_gray),
    .bad_blocks         (bad_blocks),
    .crc_errors_gray    (crc_errors_gray),
    .frame_errors_gray  (frame_errors_gray),
    .overflows_gray     (overflows_gray),
    .dropped_words_gray (dropped_words_gray),
    .frames_gray        (frames_gray)
  );

  // Pointer crossings
  fpi_sync #(
    .WIDTH (10)
  ) u_sync_published (
    .clk (clk_quarter),
    .d   (published_gray),
    .q   (published_gray_sync)
  );

  fpi_sync #(
    .WIDTH (10)
  ) u_sync_read (
    .clk (clk_pcs),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Read side
  fpi_buffer_read u_read (
    .clk_quarter          (clk_quarter),
    .rst_quarter_sync_n   (rst_quarter_sync_n),
    .pcs_rst_in_quarter_n (pcs_rst_in_quarter_n),
    .fill_target          (fill_target),
    .published_gray_sync  (published_gray_sync),
    .bad_blocks           (bad_blocks),
    .read_gray            (read_gray),
    .sram_ren             (sram_ren),
    .sram_raddr           (sram_raddr),
    .read_select          (read_select),
    .rd_zero              (rd_zero),
    .fill_level           (fill_level),
    .reading              (reading),
    .underruns            (underruns)
  );

  // Macro (g, c) holds column c of the words in group g. Granule i = 3g + c of a
  // four-block run is written by PCS word i / 4 of the run, from its granule i mod 4.
  fpi_sram_128x64 u_sram_g0_c0 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr),
    .wdata (pcs_data[63:0]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (group_data[0][63:0])
  );

  fpi_sram_128x64 u_sram_g0_c1 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr),
    .wdata (pcs_data[127:64]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (group_data[0][127:64])
  );

  fpi_sram_128x64 u_sram_g0_c2 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[2]),
    .waddr (sram_waddr),
    .wdata (pcs_data[191:128]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (group_data[0][191:128])
  );

  fpi_sram_128x64 u_sram_g1_c0 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[3]),
    .waddr (sram_waddr),
    .wdata (pcs_data[255:192]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (group_data[1][63:0])
  );

  fpi_sram_128x64 u_sram_g1_c1 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[4]),
    .waddr (sram_waddr),
    .wdata (pcs_data[63:0]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (group_data[1][127:64])
  );

  fpi_sram_128x64 u_sram_g1_c2 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[5]),
    .waddr (sram_waddr),
    .wdata (pcs_data[127:64]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (group_data[1][191:128])
  );

  fpi_sram_128x64 u_sram_g2_c0 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[6]),
    .waddr (sram_waddr),
    .wdata (pcs_data[191:128]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr),
    .rdata (group_data[2][63:0])
  );

  fpi_sram_128x64 u_sram_g2_c1 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[7]),
    .waddr (sram_waddr),
    .wdata (pcs_data[255:192]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr),
    .rdata (group_data[2][127:64])
  );

  fpi_sram_128x64 u_sram_g2_c2 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[8]),
    .waddr (sram_waddr),
    .wdata (pcs_data[63:0]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr),
    .rdata (group_data[2][191:128])
  );

  fpi_sram_128x64 u_sram_g3_c0 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[9]),
    .waddr (sram_waddr),
    .wdata (pcs_data[127:64]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr),
    .rdata (group_data[3][63:0])
  );

  fpi_sram_128x64 u_sram_g3_c1 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[10]),
    .waddr (sram_waddr),
    .wdata (pcs_data[191:128]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr),
    .rdata (group_data[3][127:64])
  );

  fpi_sram_128x64 u_sram_g3_c2 (
    .wclk  (clk_pcs),
    .wen   (sram_wen[11]),
    .waddr (sram_waddr),
    .wdata (pcs_data[255:192]),
    .rclk  (clk_quarter),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr),
    .rdata (group_data[3][191:128])
  );

  // Group select
  always_comb begin
    rd_data = 192'd0;
    for (int g = 0; g < 4; g++) begin
      rd_data = rd_data | (group_data[g] & {192{read_select[g]}});
    end
  end

endmodule
