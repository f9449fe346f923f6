// Redundant binary adder

module rb_adder #(
  parameter int WIDTH = 74,
  parameter int LOW = 0
) (
  input  logic [WIDTH-1:0] a_pos,
  input  logic [WIDTH-1:0] a_neg,
  input  logic [WIDTH-1:0] b_pos,
  input  logic [WIDTH-1:0] b_neg,
  output logic [WIDTH-1:0] sum_pos,
  output logic [WIDTH-1:0] sum_neg
);

  localparam int SPAN = WIDTH - LOW;

  logic [SPAN-1:0] a_pos_span;
  logic [SPAN-1:0] a_neg_span;
  logic [SPAN-1:0] b_pos_span;
  logic [SPAN-1:0] b_neg_span;
  logic [SPAN-1:0] first_sum;
  logic [SPAN-2:0] first_carry;
  logic [SPAN-1:0] into_second;
  logic [SPAN-1:0] second_sum;
  logic [SPAN-2:0] second_carry;

  assign a_pos_span = a_pos[WIDTH-1:LOW];
  assign a_neg_span = a_neg[WIDTH-1:LOW];
  assign b_pos_span = b_pos[WIDTH-1:LOW];
  assign b_neg_span = b_neg[WIDTH-1:LOW];

  // Add a_pos + b_pos - a_neg as a positive carry and a negative sum digit
  assign first_sum = a_pos_span ^ b_pos_span ^ ~a_neg_span;
  assign first_carry = (a_pos_span[SPAN-2:0] & b_pos_span[SPAN-2:0]) | (a_pos_span[SPAN-2:0] & ~a_neg_span[SPAN-2:0]) | (b_pos_span[SPAN-2:0] & ~a_neg_span[SPAN-2:0]);

  // Subtract b_neg and the negative sum digit from the carry of the digit below
  assign into_second = {first_carry, 1'b0};
  assign second_sum = into_second ^ first_sum ^ ~b_neg_span;
  assign second_carry = (into_second[SPAN-2:0] & first_sum[SPAN-2:0]) | (into_second[SPAN-2:0] & ~b_neg_span[SPAN-2:0]) | (first_sum[SPAN-2:0] & ~b_neg_span[SPAN-2:0]);

  // Carries out of the top digit are dropped, so the sum is modulo 2^WIDTH
  assign sum_pos[WIDTH-1:LOW] = second_sum;
  assign sum_neg[WIDTH-1:LOW] = {~second_carry, 1'b0};

  // Pass the digits below the span, where only the first operand has digits
  if (LOW > 0) begin : g_below
    assign sum_pos[LOW-1:0] = a_pos[LOW-1:0] | b_pos[LOW-1:0];
    assign sum_neg[LOW-1:0] = a_neg[LOW-1:0] | b_neg[LOW-1:0];
  end

endmodule
