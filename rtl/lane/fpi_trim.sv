// Fractional-delay trim

module fpi_trim
  import fpi_pkg::*;
(
  input  logic                                    clk_core,
  input  logic [TRIM_TAPS-1:0][BRANCH_WIDTH-1:0]  branches,
  input  logic [TRIM_TAPS-1:0][COEF_WIDTH-1:0]    trim_coefs,
  output logic [DAC_WIDTH-1:0]                    sample
);

  localparam int SUM_WIDTH = COEF_WIDTH + BRANCH_WIDTH + $clog2(TRIM_TAPS);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - TRIM_SHIFT;
  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int TREE_ROWS = TRIM_TAPS * PRODUCT_ROWS + 1;

  // Stage 1 also carries the Booth selection, so it gets three levels only.
  localparam int TREE1_LEVELS = 3;
  localparam int TREE1_ROWS = csa_rows(TREE_ROWS, TREE1_LEVELS);
  localparam int TREE2_LEVELS = csa_depth(TREE1_ROWS);

  // The bias row adds the rounding half and takes off the weight of every inverted sign bit.
  // Folding the rounding into the tree lets the adder output the rounded value directly.
  localparam longint ROUNDING = longint'(1) << (TRIM_SHIFT - 1);
  localparam longint BIAS = ROUNDING - TRIM_TAPS * booth_bias(DIGITS, BRANCH_WIDTH + 1);

  logic [TREE_ROWS-1:0][SUM_WIDTH-1:0]      partials;
  logic [TREE1_ROWS-1:0][SUM_WIDTH-1:0]     tree1_rows;
  logic [TREE1_ROWS-1:0][SUM_WIDTH-1:0]     tree1_q;
  logic [1:0][SUM_WIDTH-1:0]                tree2_rows;
  logic [1:0][SUM_WIDTH-1:0]                tree2_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_WIDTH-1:0]                     total;
  // verilator lint_on UNUSEDSIGNAL
  logic [ROUNDED_WIDTH-1:0]                 rounded_q;
  logic                                     overflow;

  // Form the partial products of every trim tap
  for (genvar i = 0; i < TRIM_TAPS; i++) begin : product
    logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] rows;

    fpi_booth_rows #(
      .MULTIPLIER_WIDTH  (COEF_WIDTH),
      .MULTIPLICAND_WIDTH(BRANCH_WIDTH),
      .WIDTH             (SUM_WIDTH)
    ) u_booth_rows (
      .multiplier  (trim_coefs[i]),
      .multiplicand(branches[i]),
      .rows        (rows)
    );

    // Order rows by digit, so that the first levels add aligned rows of different taps
    for (genvar digit = 0; digit < PRODUCT_ROWS; digit++) begin : row
      assign partials[TRIM_TAPS*digit+i] = rows[digit];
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

  // Add the two rows and drop the rounded bits
  fpi_prefix_adder #(
    .WIDTH(SUM_WIDTH)
  ) u_adder (
    .a  (tree2_q[0]),
    .b  (tree2_q[1]),
    .sum(total)
  );

  always_ff @(posedge clk_core) begin
    rounded_q <= total[SUM_WIDTH-1:TRIM_SHIFT];
  end

  // Saturate to the DAC width
  assign overflow = (rounded_q[ROUNDED_WIDTH-1:DAC_WIDTH-1] != '0) && (rounded_q[ROUNDED_WIDTH-1:DAC_WIDTH-1] != '1);

  always_ff @(posedge clk_core) begin
    if (overflow) begin
      sample <= {rounded_q[ROUNDED_WIDTH-1], {(DAC_WIDTH-1){~rounded_q[ROUNDED_WIDTH-1]}}};
    end else begin
      sample <= rounded_q[DAC_WIDTH-1:0];
    end
  end

endmodule
