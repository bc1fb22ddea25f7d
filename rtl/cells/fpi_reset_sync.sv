// Reset synchronizer

module fpi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  // Clear at once, pass d on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  // Hand the reset to the pin in test, so that scan controls it
  assign q = test_mode ? rst_n : stage2_q;

endmodule
