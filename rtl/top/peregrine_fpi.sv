// Peregrine-FPI top level

module peregrine_fpi (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_pcs,
  input  logic         rst_pcs_n,
  input  logic         clk_ctrl,
  input  logic         rst_ctrl_n,
  input  logic [255:0] pcs_data,
  input  logic         pcs_valid,
  input  logic         pcs_sof,
  output logic [111:0] dac_data,
  output logic         dac_sync,
  input  logic [15:0]  dac_skew_err,
  input  logic         ctrl_req,
  input  logic         ctrl_we,
  input  logic [11:0]  ctrl_addr,
  // No register takes write data above bit 15
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  ctrl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains on [39:32] are stitched by the scan flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  logic             clk_core_tree;
  logic             clk_half;
  logic             clk_quarter;
  logic             rst_core_sync_n;
  logic             rst_half_sync_n;
  logic             rst_quarter_sync_n;
  logic             rst_pcs_sync_n;
  logic             rst_ctrl_sync_n;
  logic             core_rst_in_pcs_n;
  logic             pcs_rst_in_quarter_n;
  logic             half_ready_in_ctrl;
  logic [1:0]       phase;
  logic             half_phase;

  logic [255:0]     word_data;
  logic             word_valid;
  logic             word_sof;
  logic [191:0]     rd_data;
  logic             rd_zero;
  logic [9:0]       fill_level;
  logic [15:0]      underruns;
  logic [15:0]      crc_errors_gray;
  logic [15:0]      frame_errors_gray;
  logic [15:0]      overflows_gray;
  logic [15:0]      dropped_words_gray;
  logic [15:0]      frames_gray;
  logic [83:0]      window;

  logic             access;
  logic             access_we;
  logic [11:0]      access_addr;
  logic [15:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;

  logic             bank;
  logic             bank_sel;
  logic [7:0]       coef_we;
  logic             coef_bank;
  logic [3:0]       coef_tap;
  logic [13:0]      coef_data;
  logic [8:0]       fill_target;
  logic             skew_enable;
  logic [7:0]       skew_gain;
  logic [19:0]      skew_acc;
  logic [15:0]      skew_err;
  logic [55:0]      trim_a;
  logic [55:0]      trim_b;

  logic [7:0][15:0] br_out;
  logic [7:0][47:0] nbr_in;
  logic [7:0][13:0] dac_out;

  // Clocks and resets
  fpi_clock_reset u_clock_reset (
    .clk_core            (clk_core),
    .clk_pcs             (clk_pcs),
    .clk_ctrl            (clk_ctrl),
    .rst_core_n          (rst_core_n),
    .rst_pcs_n           (rst_pcs_n),
    .rst_ctrl_n          (rst_ctrl_n),
    .test_mode           (test_mode),
    .clk_core_tree       (clk_core_tree),
    .clk_half            (clk_half),
    .clk_quarter         (clk_quarter),
    .rst_core_sync_n     (rst_core_sync_n),
    .rst_half_sync_n     (rst_half_sync_n),
    .rst_quarter_sync_n  (rst_quarter_sync_n),
    .rst_pcs_sync_n      (rst_pcs_sync_n),
    .rst_ctrl_sync_n     (rst_ctrl_sync_n),
    .core_rst_in_pcs_n   (core_rst_in_pcs_n),
    .pcs_rst_in_quarter_n(pcs_rst_in_quarter_n),
    .half_ready_in_ctrl  (half_ready_in_ctrl),
    .phase               (phase),
    .half_phase          (half_phase)
  );

  // PCS input and latency buffer
  fpi_pcs_input u_pcs_input (
    .clk_pcs       (clk_pcs),
    .rst_pcs_sync_n(rst_pcs_sync_n),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid),
    .pcs_sof       (pcs_sof),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .word_sof      (word_sof)
  );

  fpi_latency_buffer u_latency_buffer (
    .clk_pcs             (clk_pcs),
    .rst_pcs_sync_n      (rst_pcs_sync_n),
    .core_rst_in_pcs_n   (core_rst_in_pcs_n),
    .pcs_data            (word_data),
    .pcs_valid           (word_valid),
    .pcs_sof             (word_sof),
    .clk_quarter         (clk_quarter),
    .rst_quarter_sync_n  (rst_quarter_sync_n),
    .pcs_rst_in_quarter_n(pcs_rst_in_quarter_n),
    .fill_target         (fill_target),
    .rd_data             (rd_data),
    .rd_zero             (rd_zero),
    .fill_level          (fill_level),
    .reading             (),
    .underruns           (underruns),
    .crc_errors_gray     (crc_errors_gray),
    .frame_errors_gray   (frame_errors_gray),
    .overflows_gray      (overflows_gray),
    .dropped_words_gray  (dropped_words_gray),
    .frames_gray         (frames_gray)
  );

  // Sample window
  fpi_gearbox u_gearbox (
    .clk_core(clk_core_tree),
    .phase   (phase),
    .rd_data (rd_data),
    .rd_zero (rd_zero),
    .window  (window)
  );

  // Register port and register block
  fpi_ctrl_port u_ctrl_port (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_sync_n   (rst_ctrl_sync_n),
    .half_ready_in_ctrl(half_ready_in_ctrl),
    .ctrl_req          (ctrl_req),
    .ctrl_we           (ctrl_we),
    .ctrl_addr         (ctrl_addr),
    .ctrl_wdata        (ctrl_wdata[15:0]),
    .ctrl_ack          (ctrl_ack),
    .ctrl_rdata        (ctrl_rdata),
    .clk_half          (clk_half),
    .rst_half_sync_n   (rst_half_sync_n),
    .access            (access),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  fpi_regs u_regs (
    .clk_half            (clk_half),
    .rst_half_sync_n     (rst_half_sync_n),
    .access              (access),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .bank                (bank),
    .coef_we             (coef_we),
    .coef_bank           (coef_bank),
    .coef_tap            (coef_tap),
    .coef_data           (coef_data),
    .fill_target         (fill_target),
    .fill_level          (fill_level),
    .underruns           (underruns),
    .pcs_rst_in_quarter_n(pcs_rst_in_quarter_n),
    .crc_errors_gray     (crc_errors_gray),
    .frame_errors_gray   (frame_errors_gray),
    .overflows_gray      (overflows_gray),
    .dropped_words_gray  (dropped_words_gray),
    .frames_gray         (frames_gray),
    .skew_enable         (skew_enable),
    .skew_gain           (skew_gain),
    .skew_acc            (skew_acc),
    .skew_err            (skew_err),
    .trim_b              (trim_b),
    .trim_a              (trim_a)
  );

  // Skew loop for the odd lanes' trim
  fpi_skew_loop u_skew_loop (
    .clk_quarter    (clk_quarter),
    .clk_half       (clk_half),
    .rst_half_sync_n(rst_half_sync_n),
    .half_phase     (half_phase),
    .dac_skew_err   (dac_skew_err),
    .enable         (skew_enable),
    .gain           (skew_gain),
    .skew_err       (skew_err),
    .skew_acc       (skew_acc),
    .trim_coef      (trim_b)
  );

  // Bank select
  fpi_bank_select u_bank_select (
    .clk_core       (clk_core_tree),
    .rst_core_sync_n(rst_core_sync_n),
    .bank           (bank),
    .bank_sel       (bank_sel)
  );

  // Lanes
  // Slot j = k / 2 of each phase takes the window that ends at x[4m+j].
  // Even lanes take the static trim, odd lanes the skew loop's.
  fpi_lane u_lane_0 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[47:0]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[0]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_a),
    .br_out    (br_out[0]),
    .nbr_in    (nbr_in[0]),
    .dac_out   (dac_out[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  fpi_lane u_lane_1 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[47:0]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[1]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_b),
    .br_out    (br_out[1]),
    .nbr_in    (nbr_in[1]),
    .dac_out   (dac_out[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  fpi_lane u_lane_2 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[59:12]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[2]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_a),
    .br_out    (br_out[2]),
    .nbr_in    (nbr_in[2]),
    .dac_out   (dac_out[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  fpi_lane u_lane_3 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[59:12]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[3]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_b),
    .br_out    (br_out[3]),
    .nbr_in    (nbr_in[3]),
    .dac_out   (dac_out[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  fpi_lane u_lane_4 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[71:24]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[4]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_a),
    .br_out    (br_out[4]),
    .nbr_in    (nbr_in[4]),
    .dac_out   (dac_out[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  fpi_lane u_lane_5 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[71:24]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[5]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_b),
    .br_out    (br_out[5]),
    .nbr_in    (nbr_in[5]),
    .dac_out   (dac_out[5]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  fpi_lane u_lane_6 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[83:36]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[6]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_a),
    .br_out    (br_out[6]),
    .nbr_in    (nbr_in[6]),
    .dac_out   (dac_out[6]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  fpi_lane u_lane_7 (
    .clk_core  (clk_core_tree),
    .clk_half  (clk_half),
    .rst_core_n(rst_core_sync_n),
    .rst_half_n(rst_half_sync_n),
    .smp_win   (window[83:36]),
    .bank_sel  (bank_sel),
    .coef_we   (coef_we[7]),
    .coef_bank (coef_bank),
    .coef_tap  (coef_tap),
    .coef_data (coef_data),
    .trim_coef (trim_b),
    .br_out    (br_out[7]),
    .nbr_in    (nbr_in[7]),
    .dac_out   (dac_out[7]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // Exchange of branch values
  fpi_exchange u_exchange (
    .clk_core(clk_core_tree),
    .br_out  (br_out),
    .nbr_in  (nbr_in)
  );

  // DAC register row
  fpi_dac_row u_dac_row (
    .clk_core       (clk_core_tree),
    .rst_core_sync_n(rst_core_sync_n),
    .phase          (phase),
    .dac_out        (dac_out),
    .dac_data       (dac_data),
    .dac_sync       (dac_sync)
  );

  // Tie off the top's own chains until the scan flow stitches them
  assign scan_out[39:32] = 8'd0;

endmodule
