// Kogge-Stone adder

module fpi_prefix_adder #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  // Form bit generate and propagate
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Combine groups of doubling span
  for (genvar level = 1; level <= LEVELS; level++) begin : prefix_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : prefix_bit
      if (bit_index >= SPAN) begin : combine
        assign generate_bits[level][bit_index] = generate_bits[level-1][bit_index] | (propagate_bits[level-1][bit_index] & generate_bits[level-1][bit_index-SPAN]);
      end else begin : hold
        assign generate_bits[level][bit_index] = generate_bits[level-1][bit_index];
      end

      // Keep group propagate for the next level
      if (level < LEVELS) begin : next
        if (bit_index >= SPAN) begin : combine
          assign propagate_bits[level][bit_index] = propagate_bits[level-1][bit_index] & propagate_bits[level-1][bit_index-SPAN];
        end else begin : hold
          assign propagate_bits[level][bit_index] = propagate_bits[level-1][bit_index];
        end
      end
    end
  end

  // Add the carries
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
