// Peregrine-FPI shared constants

package fpi_pkg;

  // Branch length in taps
  localparam int TAPS = 14;

  // Sample and coefficient widths
  localparam int SAMPLE_WIDTH = 12;
  localparam int COEF_WIDTH = 14;
  localparam int BRANCH_WIDTH = 16;
  localparam int DAC_WIDTH = 14;

  // Samples per core cycle and trim length
  localparam int WINDOW = 4;
  localparam int TRIM_TAPS = 4;

  // Rounding shifts of the branch and the trim
  localparam int BRANCH_SHIFT = 10;
  localparam int TRIM_SHIFT = 13;

  // Rows left after a number of 3:2 levels
  function automatic int csa_rows(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Levels of 3:2 compression that bring rows down to two
  function automatic int csa_depth(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Sum of the sign-bit weights of a radix-4 Booth product
  function automatic longint booth_bias(int digits, int row_width);
    longint bias;
    bias = 0;
    for (int digit = 0; digit < digits; digit++) begin
      bias += longint'(1) << (row_width - 1 + 2 * digit);
    end
    return bias;
  endfunction

endpackage
