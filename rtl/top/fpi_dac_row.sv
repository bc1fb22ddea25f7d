// DAC output register row

module fpi_dac_row (
  input  logic             clk_core,
  input  logic             rst_core_sync_n,
  input  logic [1:0]       phase,
  input  logic [7:0][13:0] dac_out,
  output logic [111:0]     dac_data,
  output logic             dac_sync
);

  logic [111:0] interleaved;

  // Interleave the lanes bit by bit, in the DAC's pin order
  for (genvar b = 0; b < 14; b++) begin : g_bit
    for (genvar k = 0; k < 8; k++) begin : g_lane
      assign interleaved[8 * b + k] = dac_out[k][b];
    end
  end

  always_ff @(posedge clk_core) begin
    dac_data <= interleaved;
  end

  // Mark the data launched at the start of core cycle 0
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      dac_sync <= 1'b0;
    end else begin
      dac_sync <= (phase == 2'd3);
    end
  end

endmodule
