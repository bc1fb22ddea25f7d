// Skew loop

module fpi_skew_loop (
  input  logic        clk_quarter,
  input  logic        clk_half,
  input  logic        rst_half_sync_n,
  input  logic        half_phase,
  input  logic [15:0] dac_skew_err,
  input  logic        enable,
  input  logic [7:0]  gain,
  output logic [15:0] skew_err,
  output logic [19:0] skew_acc,
  output logic [55:0] trim_coef
);

  // Full products, whose low bits the shifts below drop
  // verilator lint_off UNUSEDSIGNAL
  logic signed [23:0] product;
  logic signed [24:0] square;
  logic signed [27:0] product_d1;
  logic signed [27:0] product_d2;
  logic signed [27:0] product_d0;
  logic signed [27:0] product_d3;
  logic signed [23:0] scaled_d0;
  logic signed [20:0] scaled_d3;
  // verilator lint_on UNUSEDSIGNAL

  logic signed [15:0] error_q;
  logic signed [15:0] step_q;
  logic signed [20:0] acc_sum;
  logic signed [19:0] acc_q;

  logic signed [11:0] delay;
  logic signed [13:0] delay_less_one;
  logic signed [11:0] delay1_q;
  logic signed [12:0] q1_q;
  logic signed [11:0] delay2_q;
  logic signed [12:0] q2_q;
  logic signed [24:0] q_delay_q;
  logic signed [14:0] a;

  logic signed [13:0] d1_q;
  logic signed [13:0] d2_q;
  logic signed [12:0] term_d0_q;
  logic signed [10:0] term_d3_q;

  logic signed [13:0] tap_d0_q;
  logic signed [13:0] tap_d1_q;
  logic signed [13:0] tap_d2_q;
  logic signed [13:0] tap_d3_q;

  // Register the error pin
  always_ff @(posedge clk_quarter) begin
    error_q <= dac_skew_err;
  end

  assign skew_err = error_q;

  // Scale the error word
  assign product = error_q * $signed({1'b0, gain});

  always_ff @(posedge clk_half) begin
    step_q <= product[23:8];
  end

  // Integrate at the end of the quarter period
  // Each error word is held for two half cycles, so the add runs on one
  // half edge in two and takes every word once.
  assign acc_sum = 21'(acc_q) + 21'(step_q);

  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      acc_q <= 20'sd0;
    end else if (half_phase && enable) begin
      if (acc_sum[20] != acc_sum[19]) begin
        acc_q <= acc_sum[20] ? 20'h80000 : 20'h7ffff;
      end else begin
        acc_q <= acc_sum[19:0];
      end
    end
  end

  assign skew_acc = acc_q;

  // Square the fractional delay
  assign delay = acc_q[19:8];
  assign delay_less_one = 14'(delay) - 14'sd4096;
  assign square = delay * delay_less_one;

  always_ff @(posedge clk_half) begin
    delay1_q <= delay;
    q1_q <= square[24:12];
  end

  // Multiply Q by m once
  always_ff @(posedge clk_half) begin
    delay2_q <= delay1_q;
    q2_q <= q1_q;
    q_delay_q <= q1_q * delay1_q;
  end

  // Form the four tap products from Q times m
  // A = Q - 8192, so A*m, A*(m - 4096), Q*(m - 8192) and Q*(m + 4096)
  // differ from Q*m by shifted terms only, and need no multiplier.
  assign a = 15'(q2_q) - 15'sd8192;
  assign product_d2 = 28'(q_delay_q) - (28'(delay2_q) <<< 13);
  assign product_d1 = product_d2 - (28'(a) <<< 12);
  assign product_d0 = 28'(q_delay_q) - (28'(q2_q) <<< 13);
  assign product_d3 = 28'(q_delay_q) + (28'(q2_q) <<< 12);

  always_ff @(posedge clk_half) begin
    d1_q <= product_d1[26:13];
    d2_q <= -14'($signed(product_d2[25:13]));
    term_d0_q <= product_d0[25:13];
    term_d3_q <= product_d3[23:13];
  end

  // Scale the outer taps by 1365/4096 and load all four on one edge
  assign scaled_d0 = term_d0_q * 12'sd1365;
  assign scaled_d3 = term_d3_q * 12'sd1365;

  always_ff @(posedge clk_half) begin
    tap_d0_q <= -14'($signed(scaled_d0[23:12]));
    tap_d1_q <= d1_q;
    tap_d2_q <= d2_q;
    tap_d3_q <= 14'($signed(scaled_d3[20:12]));
  end

  assign trim_coef = {tap_d3_q, tap_d2_q, tap_d1_q, tap_d0_q};

endmodule
