// Kogge-Stone prefix adder

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Position i holds the carry into bit i, so position 0 is the carry input
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-2:0] bit_generate;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // Form bit generate and propagate
  assign bit_propagate = a ^ b;
  assign bit_generate = a[WIDTH-2:0] & b[WIDTH-2:0];
  assign group_generate[0] = {bit_generate, carry_in};
  assign group_propagate[0] = {bit_propagate[WIDTH-2:0], 1'b0};

  // Combine spans of doubling length
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position-SPAN]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // Add the carry into each bit
  assign sum = bit_propagate ^ group_generate[LEVELS];

endmodule
