// Peregrine-FPI lane partition

module fpi_lane
  import fpi_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic [47:0] smp_win,
  input  logic        bank_sel,
  input  logic        coef_we,
  input  logic        coef_bank,
  input  logic [3:0]  coef_tap,
  input  logic [13:0] coef_data,
  input  logic [55:0] trim_coef,
  output logic [15:0] br_out,
  input  logic [47:0] nbr_in,
  output logic [13:0] dac_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic [47:0]                      window_q;
  logic                             bank_sel_q;
  logic [15:0]                      branch_q;
  logic [47:0]                      neighbours_q;

  logic                             coef_we_q;
  logic                             coef_bank_q;
  logic [3:0]                       coef_tap_q;
  logic [13:0]                      coef_data_q;
  logic [55:0]                      trim_coef_q;

  logic                             rst_core_q_n;
  logic                             rst_half_q_n;

  logic [TAPS-1:0][COEF_WIDTH-1:0]  bank0_coefs;
  logic [TAPS-1:0][COEF_WIDTH-1:0]  bank1_coefs;

  // Register the resets at their pins, so that no port fans out unregistered
  // across the lane; each domain leaves reset one of its cycles later
  always_ff @(posedge clk_core) begin
    rst_core_q_n <= rst_core_n;
  end

  always_ff @(posedge clk_half) begin
    rst_half_q_n <= rst_half_n;
  end

  // Register core inputs
  always_ff @(posedge clk_core) begin
    window_q <= smp_win;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_q_n) begin
      bank_sel_q <= 1'b0;
    end else begin
      bank_sel_q <= bank_sel;
    end
  end

  // Register half inputs
  always_ff @(posedge clk_half) begin
    if (!rst_half_q_n) begin
      coef_we_q <= 1'b0;
    end else begin
      coef_we_q <= coef_we;
    end
  end

  always_ff @(posedge clk_half) begin
    coef_bank_q <= coef_bank;
    coef_tap_q <= coef_tap;
    coef_data_q <= coef_data;
    trim_coef_q <= trim_coef;
  end

  // Coefficient banks
  fpi_coef_bank u_bank0 (
    .clk_half(clk_half),
    .scan_en (scan_en),
    .write   (coef_we_q && !coef_bank_q),
    .tap     (coef_tap_q),
    .data    (coef_data_q),
    .coefs   (bank0_coefs)
  );

  fpi_coef_bank u_bank1 (
    .clk_half(clk_half),
    .scan_en (scan_en),
    .write   (coef_we_q && coef_bank_q),
    .tap     (coef_tap_q),
    .data    (coef_data_q),
    .coefs   (bank1_coefs)
  );

  // Branch filter
  fpi_branch u_branch (
    .clk_core   (clk_core),
    .window     (window_q),
    .bank_sel   (bank_sel_q),
    .bank0_coefs(bank0_coefs),
    .bank1_coefs(bank1_coefs),
    .branch     (br_out)
  );

  // Exchange register
  always_ff @(posedge clk_core) begin
    branch_q <= br_out;
    neighbours_q <= nbr_in;
  end

  // Trim filter
  fpi_trim u_trim (
    .clk_core  (clk_core),
    .branches  ({neighbours_q[15:0], neighbours_q[31:16], neighbours_q[47:32], branch_q}),
    .trim_coefs(trim_coef_q),
    .sample    (dac_out)
  );

  // The chains are stitched after synthesis, so the scan outputs are tied low here.
  assign scan_out = '0;

endmodule
