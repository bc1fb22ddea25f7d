// Carry-save reduction tree

module fpi_csa_tree
  import fpi_pkg::*;
#(
  parameter  int ROWS        = 3,
  parameter  int WIDTH       = 8,
  parameter  int LEVELS      = 1,
  localparam int RESULT_ROWS = csa_rows(ROWS, LEVELS)
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        operands,
  output logic [RESULT_ROWS-1:0][WIDTH-1:0] result
);

  for (genvar level = 0; level <= LEVELS; level++) begin : level_rows
    localparam int COUNT = csa_rows(ROWS, level);

    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : load
      assign rows = operands;
    end else begin : compress
      localparam int PREVIOUS = csa_rows(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // Add rows in groups of three
      for (genvar group = 0; group < GROUPS; group++) begin : full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = level_rows[level-1].rows[3*group];
        assign b = level_rows[level-1].rows[3*group+1];
        assign c = level_rows[level-1].rows[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = majority << 1;
      end

      // Pass the remaining rows
      for (genvar spare = 0; spare < PREVIOUS % 3; spare++) begin : pass
        assign rows[2*GROUPS+spare] = level_rows[level-1].rows[3*GROUPS+spare];
      end
    end
  end

  assign result = level_rows[LEVELS].rows;

endmodule
