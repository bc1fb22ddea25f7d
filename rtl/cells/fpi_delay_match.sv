// Bypass delay line

module fpi_delay_match (
  input  logic clk_in,
  output logic clk_out
);

  logic [3:0] tap;

  // Match the divider flop's clock-to-output plus its output cell. Five
  // BUFx2 stages track a scan flop, its output inverter and a BUFx2 at both
  // corners before wiring. Flat timing in shift mode checks the layout.
  BUFx2_ASAP7_75t_R u_stage_0 (
    .A(clk_in),
    .Y(tap[0])
  );

  BUFx2_ASAP7_75t_R u_stage_1 (
    .A(tap[0]),
    .Y(tap[1])
  );

  BUFx2_ASAP7_75t_R u_stage_2 (
    .A(tap[1]),
    .Y(tap[2])
  );

  BUFx2_ASAP7_75t_R u_stage_3 (
    .A(tap[2]),
    .Y(tap[3])
  );

  BUFx2_ASAP7_75t_R u_stage_4 (
    .A(tap[3]),
    .Y(clk_out)
  );

endmodule
