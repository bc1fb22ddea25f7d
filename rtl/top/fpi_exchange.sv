// Branch value exchange

module fpi_exchange (
  input  logic             clk_core,
  input  logic [7:0][15:0] br_out,
  output logic [7:0][47:0] nbr_in
);

  // Lane k = 2j + p holds slot j of DAC phase p
  for (genvar p = 0; p < 2; p++) begin : g_phase
    logic [15:0] slot0;
    logic [15:0] slot1;
    logic [15:0] slot2;
    logic [15:0] slot3;
    logic [15:0] slot1_q;
    logic [15:0] slot2_q;
    logic [15:0] slot3_q;

    assign slot0 = br_out[p];
    assign slot1 = br_out[2 + p];
    assign slot2 = br_out[4 + p];
    assign slot3 = br_out[6 + p];

    // Keep the previous cycle's slots 1 to 3
    always_ff @(posedge clk_core) begin
      slot1_q <= slot1;
      slot2_q <= slot2;
      slot3_q <= slot3;
    end

    // Form y[n-1], y[n-2] and y[n-3] for each slot
    assign nbr_in[p] = {slot3_q, slot2_q, slot1_q};
    assign nbr_in[2 + p] = {slot0, slot3_q, slot2_q};
    assign nbr_in[4 + p] = {slot1, slot0, slot3_q};
    assign nbr_in[6 + p] = {slot2, slot1, slot0};
  end

endmodule
