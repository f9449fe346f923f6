// Shared radix-8 Booth multiplier

// Radix-8 Booth recoding with redundant binary partial products after Besli
// and Deshmukh, "A 54x54-bit multiplier with a new redundant binary Booth's
// encoding" (sections 3 and 4). The hard multiple 3X is the digit pair
// 4X - X, so no carry-propagate add is needed before the tree.
module booth_mult #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [36:0]   multiplicand,
  input  logic signed [36:0]   multiplier,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [73:0]   product
);

  localparam int WIDTH = 74;
  localparam int DIGITS = 13;
  localparam int HALF = WIDTH / 2;

  // Sign-extend the multiplier and append the zero below bit 0
  logic [39:0] recode_bits;

  assign recode_bits = {multiplier[36], multiplier[36], multiplier, 1'b0};

  // Redundant binary multiples of the multiplicand, sign digit kept negative
  logic [38:0] multiple_one_pos;
  logic [38:0] multiple_one_neg;
  logic [38:0] multiple_two_pos;
  logic [38:0] multiple_two_neg;
  logic [38:0] multiple_three_pos;
  logic [38:0] multiple_three_neg;
  logic [38:0] multiple_four_pos;
  logic [38:0] multiple_four_neg;

  assign multiple_one_pos = {3'b000, multiplicand[35:0]};
  assign multiple_one_neg = {2'b00, multiplicand[36], 36'd0};
  assign multiple_two_pos = {2'b00, multiplicand[35:0], 1'b0};
  assign multiple_two_neg = {1'b0, multiplicand[36], 37'd0};
  assign multiple_four_pos = {1'b0, multiplicand[35:0], 2'b00};
  assign multiple_four_neg = {multiplicand[36], 38'd0};

  // Form 3X as 4X - X, folding the two sign digits into the negative bits
  assign multiple_three_pos = multiple_four_pos;
  assign multiple_three_neg = {1'b0, multiplicand[36], multiplicand[36], multiplicand[35:0]};

  // Partial products at their digit weights
  logic [WIDTH-1:0] partial_pos [DIGITS];
  logic [WIDTH-1:0] partial_neg [DIGITS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [3:0]  group;
    logic        negative;
    logic [2:0]  magnitude_bits;
    logic        select_one;
    logic        select_two;
    logic        select_three;
    logic        select_four;
    logic [38:0] magnitude_pos;
    logic [38:0] magnitude_neg;
    logic [38:0] signed_pos;
    logic [38:0] signed_neg;

    // Decode the digit from four overlapping multiplier bits
    assign group = recode_bits[3*digit+3 -: 4];
    assign negative = group[3];
    assign magnitude_bits = group[2:0] ^ {3{negative}};
    assign select_one = ~magnitude_bits[2] & (magnitude_bits[1] ^ magnitude_bits[0]);
    assign select_two = (~magnitude_bits[2] & magnitude_bits[1] & magnitude_bits[0]) | (magnitude_bits[2] & ~magnitude_bits[1] & ~magnitude_bits[0]);
    assign select_three = magnitude_bits[2] & (magnitude_bits[1] ^ magnitude_bits[0]);
    assign select_four = magnitude_bits[2] & magnitude_bits[1] & magnitude_bits[0];

    // Select the multiple
    assign magnitude_pos = ({39{select_one}} & multiple_one_pos) | ({39{select_two}} & multiple_two_pos) | ({39{select_three}} & multiple_three_pos) | ({39{select_four}} & multiple_four_pos);
    assign magnitude_neg = ({39{select_one}} & multiple_one_neg) | ({39{select_two}} & multiple_two_neg) | ({39{select_three}} & multiple_three_neg) | ({39{select_four}} & multiple_four_neg);

    // Negate by exchanging the positive and negative bits
    assign signed_pos = negative ? magnitude_neg : magnitude_pos;
    assign signed_neg = negative ? magnitude_pos : magnitude_neg;

    // Place at weight 8^digit, dropping digits above the product width
    assign partial_pos[digit] = {35'd0, signed_pos} << (3 * digit);
    assign partial_neg[digit] = {35'd0, signed_neg} << (3 * digit);
  end

  // Add pairs of partial products
  logic [WIDTH-1:0] level_one_pos [7];
  logic [WIDTH-1:0] level_one_neg [7];

  for (genvar node = 0; node < 6; node++) begin : g_level_one
    rb_adder #(
      .WIDTH(WIDTH),
      .LOW  (6 * node + 3)
    ) u_add (
      .a_pos  (partial_pos[2*node]),
      .a_neg  (partial_neg[2*node]),
      .b_pos  (partial_pos[2*node+1]),
      .b_neg  (partial_neg[2*node+1]),
      .sum_pos(level_one_pos[node]),
      .sum_neg(level_one_neg[node])
    );
  end

  assign level_one_pos[6] = partial_pos[12];
  assign level_one_neg[6] = partial_neg[12];

  // Add pairs of level one sums
  logic [WIDTH-1:0] level_two_pos [4];
  logic [WIDTH-1:0] level_two_neg [4];

  for (genvar node = 0; node < 3; node++) begin : g_level_two
    rb_adder #(
      .WIDTH(WIDTH),
      .LOW  (12 * node + 6)
    ) u_add (
      .a_pos  (level_one_pos[2*node]),
      .a_neg  (level_one_neg[2*node]),
      .b_pos  (level_one_pos[2*node+1]),
      .b_neg  (level_one_neg[2*node+1]),
      .sum_pos(level_two_pos[node]),
      .sum_neg(level_two_neg[node])
    );
  end

  assign level_two_pos[3] = level_one_pos[6];
  assign level_two_neg[3] = level_one_neg[6];

  // Add pairs of level two sums
  logic [WIDTH-1:0] level_three_pos [2];
  logic [WIDTH-1:0] level_three_neg [2];

  rb_adder #(
    .WIDTH(WIDTH),
    .LOW  (12)
  ) u_level_three_low (
    .a_pos  (level_two_pos[0]),
    .a_neg  (level_two_neg[0]),
    .b_pos  (level_two_pos[1]),
    .b_neg  (level_two_neg[1]),
    .sum_pos(level_three_pos[0]),
    .sum_neg(level_three_neg[0])
  );

  rb_adder #(
    .WIDTH(WIDTH),
    .LOW  (36)
  ) u_level_three_high (
    .a_pos  (level_two_pos[2]),
    .a_neg  (level_two_neg[2]),
    .b_pos  (level_two_pos[3]),
    .b_neg  (level_two_neg[3]),
    .sum_pos(level_three_pos[1]),
    .sum_neg(level_three_neg[1])
  );

  // Register stage one
  logic [WIDTH-1:0]     stage_one_pos [2];
  logic [WIDTH-1:0]     stage_one_neg [2];
  logic                 stage_one_valid;
  logic [TAG_WIDTH-1:0] stage_one_tag;

  always_ff @(posedge clk) begin
    stage_one_pos[0] <= level_three_pos[0];
    stage_one_pos[1] <= level_three_pos[1];
    stage_one_neg[0] <= level_three_neg[0];
    stage_one_neg[1] <= level_three_neg[1];
    stage_one_tag <= in_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one_valid <= 1'b0;
    end else begin
      stage_one_valid <= in_valid;
    end
  end

  // Add the last level
  logic [WIDTH-1:0] level_four_pos;
  logic [WIDTH-1:0] level_four_neg;

  rb_adder #(
    .WIDTH(WIDTH),
    .LOW  (24)
  ) u_level_four (
    .a_pos  (stage_one_pos[0]),
    .a_neg  (stage_one_neg[0]),
    .b_pos  (stage_one_pos[1]),
    .b_neg  (stage_one_neg[1]),
    .sum_pos(level_four_pos),
    .sum_neg(level_four_neg)
  );

  // Convert the low half to binary as positive minus negative bits
  logic [HALF:0] low_difference;

  prefix_adder #(
    .WIDTH(HALF + 1)
  ) u_convert_low (
    .a       ({1'b0, level_four_pos[HALF-1:0]}),
    .b       ({1'b0, ~level_four_neg[HALF-1:0]}),
    .carry_in(1'b1),
    .sum     (low_difference)
  );

  // Register stage two
  logic [HALF-1:0]      stage_two_high_pos;
  logic [HALF-1:0]      stage_two_high_neg;
  logic [HALF-1:0]      stage_two_low;
  logic                 stage_two_carry;
  logic                 stage_two_valid;
  logic [TAG_WIDTH-1:0] stage_two_tag;

  always_ff @(posedge clk) begin
    stage_two_high_pos <= level_four_pos[WIDTH-1:HALF];
    stage_two_high_neg <= level_four_neg[WIDTH-1:HALF];
    stage_two_low <= low_difference[HALF-1:0];
    stage_two_carry <= low_difference[HALF];
    stage_two_tag <= stage_one_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_two_valid <= 1'b0;
    end else begin
      stage_two_valid <= stage_one_valid;
    end
  end

  // Convert the high half with the carry from the low half
  logic [HALF-1:0] high_difference;

  prefix_adder #(
    .WIDTH(HALF)
  ) u_convert_high (
    .a       (stage_two_high_pos),
    .b       (~stage_two_high_neg),
    .carry_in(stage_two_carry),
    .sum     (high_difference)
  );

  // Register stage three
  always_ff @(posedge clk) begin
    product <= {high_difference, stage_two_low};
    out_tag <= stage_two_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_two_valid;
    end
  end

endmodule
