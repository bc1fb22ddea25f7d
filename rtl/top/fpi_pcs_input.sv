// PCS pin register

module fpi_pcs_input (
  input  logic         clk_pcs,
  input  logic         rst_pcs_sync_n,
  input  logic [255:0] pcs_data,
  input  logic         pcs_valid,
  input  logic         pcs_sof,
  output logic [255:0] word_data,
  output logic         word_valid,
  output logic         word_sof
);

  // Capture the pins
  always_ff @(posedge clk_pcs) begin
    word_data <= pcs_data;
    word_sof <= pcs_sof;
  end

  // Drop the word captured in reset
  always_ff @(posedge clk_pcs) begin
    if (!rst_pcs_sync_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pcs_valid;
    end
  end

endmodule
