// Polyphase branch

module fpi_branch
  import fpi_pkg::*;
(
  input  logic                                 clk_core,
  input  logic [WINDOW-1:0][SAMPLE_WIDTH-1:0]  window,
  input  logic                                 bank_sel,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0]      bank0_coefs,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0]      bank1_coefs,
  output logic [BRANCH_WIDTH-1:0]              branch
);

  localparam int SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(TAPS);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - BRANCH_SHIFT;
  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int TREE_ROWS = TAPS * PRODUCT_ROWS + 1;

  // Stage 1 also carries the bank select and the Booth selection, so it gets three levels only.
  localparam int TREE1_LEVELS = 3;
  localparam int TREE3_LEVELS = 3;
  localparam int TREE1_ROWS = csa_rows(TREE_ROWS, TREE1_LEVELS);
  localparam int TREE2_LEVELS = csa_depth(TREE1_ROWS) - TREE3_LEVELS;
  localparam int TREE2_ROWS = csa_rows(TREE1_ROWS, TREE2_LEVELS);

  // The bias row adds the rounding half and takes off the weight of every inverted sign bit.
  // Folding the rounding into the tree lets the adder output the rounded value directly.
  localparam longint ROUNDING = longint'(1) << (BRANCH_SHIFT - 1);
  localparam longint BIAS = ROUNDING - TAPS * booth_bias(DIGITS, COEF_WIDTH + 1);

  logic [TAPS-1:0][SAMPLE_WIDTH-1:0]        samples;
  logic [TAPS-1:0][COEF_WIDTH-1:0]          coefs;
  logic [TREE_ROWS-1:0][SUM_WIDTH-1:0]      partials;
  logic [TREE1_ROWS-1:0][SUM_WIDTH-1:0]     tree1_rows;
  logic [TREE1_ROWS-1:0][SUM_WIDTH-1:0]     tree1_q;
  logic [TREE2_ROWS-1:0][SUM_WIDTH-1:0]     tree2_rows;
  logic [TREE2_ROWS-1:0][SUM_WIDTH-1:0]     tree2_q;
  logic [1:0][SUM_WIDTH-1:0]                tree3_rows;
  logic [1:0][SUM_WIDTH-1:0]                tree3_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH-1:0]                     total;
  // verilator lint_on UNUSEDSIGNAL
  logic [ROUNDED_WIDTH-1:0]                 rounded_q;
  logic                                     overflow;

  // Take the newest samples from the window
  for (genvar t = 0; t < WINDOW; t++) begin : window_tap
    assign samples[t] = window[WINDOW-1-t];
  end

  // Delay older samples by one window per four taps
  for (genvar t = WINDOW; t < TAPS; t++) begin : history_tap
    logic [SAMPLE_WIDTH-1:0] history_q;

    always_ff @(posedge clk_core) begin
      history_q <= samples[t-WINDOW];
    end

    assign samples[t] = history_q;
  end

  // Form the partial products of every tap
  for (genvar t = 0; t < TAPS; t++) begin : product
    logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] rows;

    assign coefs[t] = bank_sel ? bank1_coefs[t] : bank0_coefs[t];

    fpi_booth_rows #(
      .MULTIPLIER_WIDTH  (SAMPLE_WIDTH),
      .MULTIPLICAND_WIDTH(COEF_WIDTH),
      .WIDTH             (SUM_WIDTH)
    ) u_booth_rows (
      .multiplier  (samples[t]),
      .multiplicand(coefs[t]),
      .rows        (rows)
    );

    // Order rows by digit, so that the first levels add aligned rows of different taps
    for (genvar digit = 0; digit < PRODUCT_ROWS; digit++) begin : row
      assign partials[TAPS*digit+t] = rows[digit];
    end
  end

  assign partials[TREE_ROWS-1] = SUM_WIDTH'(BIAS);

  // Tree stage 1
  fpi_csa_tree #(
    .ROWS  (TREE_ROWS),
    .WIDTH (SUM_WIDTH),
    .LEVELS(TREE1_LEVELS)
  ) u_tree1 (
    .operands(partials),
    .result  (tree1_rows)
  );

  always_ff @(posedge clk_core) begin
    tree1_q <= tree1_rows;
  end

  // Tree stage 2
  fpi_csa_tree #(
    .ROWS  (TREE1_ROWS),
    .WIDTH (SUM_WIDTH),
    .LEVELS(TREE2_LEVELS)
  ) u_tree2 (
    .operands(tree1_q),
    .result  (tree2_rows)
  );

  always_ff @(posedge clk_core) begin
    tree2_q <= tree2_rows;
  end

  // Tree stage 3
  fpi_csa_tree #(
    .ROWS  (TREE2_ROWS),
    .WIDTH (SUM_WIDTH),
    .LEVELS(TREE3_LEVELS)
  ) u_tree3 (
    .operands(tree2_q),
    .result  (tree3_rows)
  );

  always_ff @(posedge clk_core) begin
    tree3_q <= tree3_rows;
  end

  // Add the two rows and drop the rounded bits
  fpi_prefix_adder #(
    .WIDTH(SUM_WIDTH)
  ) u_adder (
    .a  (tree3_q[0]),
    .b  (tree3_q[1]),
    .sum(total)
  );

  always_ff @(posedge clk_core) begin
    rounded_q <= total[SUM_WIDTH-1:BRANCH_SHIFT];
  end

  // Saturate to the branch width
  assign overflow = (rounded_q[ROUNDED_WIDTH-1:BRANCH_WIDTH-1] != '0) && (rounded_q[ROUNDED_WIDTH-1:BRANCH_WIDTH-1] != '1);

  always_ff @(posedge clk_core) begin
    if (overflow) begin
      branch <= {rounded_q[ROUNDED_WIDTH-1], {(BRANCH_WIDTH-1){~rounded_q[ROUNDED_WIDTH-1]}}};
    end else begin
      branch <= rounded_q[BRANCH_WIDTH-1:0];
    end
  end

endmodule
