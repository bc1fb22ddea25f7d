// Bank select register

module fpi_bank_select (
  input  logic clk_core,
  input  logic rst_core_sync_n,
  input  logic bank,
  output logic bank_sel
);

  // Take the register block's bank on one core edge for all lanes
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      bank_sel <= 1'b0;
    end else begin
      bank_sel <= bank;
    end
  end

endmodule
