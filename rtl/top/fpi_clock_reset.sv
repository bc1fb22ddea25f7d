// Clock divider and reset unit

module fpi_clock_reset (
  input  logic       clk_core,
  input  logic       clk_pcs,
  input  logic       clk_ctrl,
  input  logic       rst_core_n,
  input  logic       rst_pcs_n,
  input  logic       rst_ctrl_n,
  input  logic       test_mode,
  output logic       clk_core_tree,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       rst_core_sync_n,
  output logic       rst_half_sync_n,
  output logic       rst_quarter_sync_n,
  output logic       rst_pcs_sync_n,
  output logic       rst_ctrl_sync_n,
  output logic       core_rst_in_pcs_n,
  output logic       pcs_rst_in_quarter_n,
  output logic       half_ready_in_ctrl,
  output logic [1:0] phase,
  output logic       half_phase
);

  logic       half_q;
  logic       quarter_q;
  logic       half_divided;
  logic       quarter_divided;
  logic       core_delayed;
  logic [3:0] release_count;
  logic       release_q;

  // Synchronize the reset pins
  fpi_reset_sync u_core_reset (
    .clk      (clk_core_tree),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .d        (1'b1),
    .q        (rst_core_sync_n)
  );

  fpi_reset_sync u_pcs_reset (
    .clk      (clk_pcs),
    .rst_n    (rst_pcs_n),
    .test_mode(test_mode),
    .d        (1'b1),
    .q        (rst_pcs_sync_n)
  );

  fpi_reset_sync u_ctrl_reset (
    .clk      (clk_ctrl),
    .rst_n    (rst_ctrl_n),
    .test_mode(test_mode),
    .d        (1'b1),
    .q        (rst_ctrl_sync_n)
  );

  // Divide by 2 and 4
  // The quarter flop toggles only when the half flop is low, so every
  // quarter rising edge falls on a half rising edge. A core reset that
  // asserts close to a core edge can shorten the last divided pulse, and
  // the half and quarter control flops are reset again after the restart.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      half_q <= 1'b0;
      quarter_q <= 1'b0;
    end else begin
      half_q <= !half_q;
      if (!half_q) begin
        quarter_q <= !quarter_q;
      end
    end
  end

  // Drive the divided clocks
  fpi_clock_buffer u_half_out (
    .clk_in (half_q),
    .clk_out(half_divided)
  );

  fpi_clock_buffer u_quarter_out (
    .clk_in (quarter_q),
    .clk_out(quarter_divided)
  );

  // Bypass the divider in test
  fpi_delay_match u_bypass_delay (
    .clk_in (clk_core),
    .clk_out(core_delayed)
  );

  fpi_clock_mux u_half_mux (
    .clk0   (half_divided),
    .clk1   (core_delayed),
    .select (test_mode),
    .clk_out(clk_half)
  );

  fpi_clock_mux u_quarter_mux (
    .clk0   (quarter_divided),
    .clk1   (core_delayed),
    .select (test_mode),
    .clk_out(clk_quarter)
  );

  // Start the core tree behind the same delay and mux as the divided clocks
  // Only the divider flops take clk_core straight from the pin. Every other
  // core register is clocked through the delay line and a mux cell like the
  // divided clocks' own, so the three clocks leave this unit together in both
  // modes and their trees can be balanced to one another.
  fpi_clock_mux u_core_mux (
    .clk0   (core_delayed),
    .clk1   (core_delayed),
    .select (test_mode),
    .clk_out(clk_core_tree)
  );

  // Count core cycles within a quarter period
  always_ff @(posedge clk_core_tree) begin
    if (!rst_core_sync_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Release half and quarter logic 16 core cycles after the core logic
  // The count starts with the divider and 16 cycles are four quarter
  // periods, so half and quarter flops first see the release on a quarter
  // rising edge.
  always_ff @(posedge clk_core_tree) begin
    if (!rst_core_sync_n) begin
      release_count <= 4'd0;
      release_q <= 1'b0;
    end else begin
      if (release_count != 4'd15) begin
        release_count <= release_count + 4'd1;
      end
      release_q <= (release_count == 4'd15);
    end
  end

  assign rst_half_sync_n = release_q;
  assign rst_quarter_sync_n = release_q;

  // Mark the half cycle that starts a quarter period
  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      half_phase <= 1'b1;
    end else begin
      half_phase <= !half_phase;
    end
  end

  // Tell each side of the buffer of the other side's reset
  fpi_reset_sync u_pcs_to_quarter (
    .clk      (clk_quarter),
    .rst_n    (rst_pcs_n),
    .test_mode(test_mode),
    .d        (1'b1),
    .q        (pcs_rst_in_quarter_n)
  );

  fpi_reset_sync u_core_to_pcs (
    .clk      (clk_pcs),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .d        (1'b1),
    .q        (core_rst_in_pcs_n)
  );

  // Tell the register port that the register block is out of reset
  // The chain clears from the pin, because the half clock stops while
  // rst_core_n is low and no half register could report the reset.
  fpi_reset_sync u_half_ready (
    .clk      (clk_ctrl),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .d        (release_q),
    .q        (half_ready_in_ctrl)
  );

endmodule
