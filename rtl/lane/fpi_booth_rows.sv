// Radix-4 Booth partial products

module fpi_booth_rows #(
  parameter  int MULTIPLIER_WIDTH   = 12,
  parameter  int MULTIPLICAND_WIDTH = 14,
  parameter  int WIDTH              = 30,
  localparam int DIGITS             = MULTIPLIER_WIDTH / 2
) (
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [DIGITS:0][WIDTH-1:0]    rows
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  logic [MULTIPLIER_WIDTH:0] recoded;
  logic [ROW_WIDTH-1:0]      single;
  logic [ROW_WIDTH-1:0]      double;
  logic [DIGITS-1:0]         negate;

  // Extend the operands
  assign recoded = {multiplier, 1'b0};
  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_row
    logic [2:0]           group;
    logic                 one;
    logic                 two;
    logic [ROW_WIDTH-1:0] selected;
    logic [ROW_WIDTH-1:0] partial;

    // Recode three multiplier bits
    assign group = recoded[2*digit+2:2*digit];
    assign one = group[1] ^ group[0];
    assign two = (group[2] ^ group[1]) & ~(group[1] ^ group[0]);
    assign negate[digit] = group[2];

    // Select and complement the multiplicand
    assign selected = ({ROW_WIDTH{one}} & single) | ({ROW_WIDTH{two}} & double);
    assign partial = selected ^ {ROW_WIDTH{negate[digit]}};

    // Invert the sign bit instead of extending it. The caller's bias row adds back the weight that this removes.
    assign rows[digit] = WIDTH'({~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]}) << (2 * digit);
  end

  // Collect the increments of negative rows
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : negate_row
    if (bit_index % 2 == 0 && bit_index / 2 < DIGITS) begin : increment
      assign rows[DIGITS][bit_index] = negate[bit_index / 2];
    end else begin : empty
      assign rows[DIGITS][bit_index] = 1'b0;
    end
  end

endmodule
