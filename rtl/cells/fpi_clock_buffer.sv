// Divided clock output cell

module fpi_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx2_ASAP7_75t_R u_cell (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
