// Sample gearbox

module fpi_gearbox (
  input  logic         clk_core,
  input  logic [1:0]   phase,
  input  logic [191:0] rd_data,
  input  logic         rd_zero,
  output logic [83:0]  window
);

  logic [3:0]  slice_select_q;
  logic [47:0] slice_d;
  logic [47:0] slice_q;

  // Decode the next cycle's phase a cycle early, since phase counts up every core cycle
  always_ff @(posedge clk_core) begin
    slice_select_q <= 4'b0001 << (phase + 2'd1);
  end

  // Take slice s of the word in core cycle s of the quarter period
  always_comb begin
    slice_d = 48'd0;
    for (int s = 0; s < 4; s++) begin
      slice_d = slice_d | (rd_data[48 * s +: 48] & {48{slice_select_q[s] && !rd_zero}});
    end
  end

  // Slice register
  always_ff @(posedge clk_core) begin
    slice_q <= slice_d;
  end

  // Window of the slice and the last three samples before it
  always_ff @(posedge clk_core) begin
    window <= {slice_q, window[83:48]};
  end

endmodule
