// Branch coefficient bank

module fpi_coef_bank
  import fpi_pkg::*;
(
  input  logic                             clk_half,
  input  logic                             scan_en,
  input  logic                             write,
  input  logic [3:0]                       tap,
  input  logic [COEF_WIDTH-1:0]            data,
  output logic [TAPS-1:0][COEF_WIDTH-1:0]  coefs
);

  logic bank_clk;

  // Gate the bank clock to write cycles
  fpi_clock_gate u_clock_gate (
    .clk        (clk_half),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // Load the addressed tap
  for (genvar t = 0; t < TAPS; t++) begin : tap_register
    always_ff @(posedge bank_clk) begin
      if (tap == 4'(t)) begin
        coefs[t] <= data;
      end
    end
  end

endmodule
