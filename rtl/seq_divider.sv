// Sequential fraction divider

// The quotient is the fraction floor(2^QUOTIENT_BITS * dividend / divisor).
// The first step flags overflow when the dividend is not below the divisor
// and ends the division there.
module seq_divider #(
  parameter int WIDTH = 72,
  parameter int QUOTIENT_BITS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         dividend,
  input  logic [WIDTH-1:0]         divisor,
  output logic                     busy,
  output logic                     done,
  output logic                     overflow,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int STEP_WIDTH = $clog2(QUOTIENT_BITS + 1);

  logic [WIDTH-1:0]      remainder;
  logic [WIDTH-1:0]      divisor_held;
  logic [STEP_WIDTH-1:0] steps_left;
  logic                  first_step;

  // Compare the remainder, doubled after the first step, with the divisor
  logic [WIDTH:0]   trial;
  logic [WIDTH+1:0] difference;
  logic             fits;

  assign trial = first_step ? {1'b0, remainder} : {remainder, 1'b0};

  prefix_adder #(
    .WIDTH(WIDTH + 2)
  ) u_subtract (
    .a       ({1'b0, trial}),
    .b       (~{2'b00, divisor_held}),
    .carry_in(1'b1),
    .sum     (difference)
  );

  assign fits = ~difference[WIDTH+1];

  // Load operands
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      remainder <= dividend;
      divisor_held <= divisor;
    end else if (busy && !first_step) begin
      remainder <= fits ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
    end
  end

  // Step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      first_step <= 1'b0;
      steps_left <= '0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        first_step <= 1'b1;
        overflow <= 1'b0;
        steps_left <= STEP_WIDTH'(QUOTIENT_BITS);
      end else if (busy && first_step) begin
        first_step <= 1'b0;
        overflow <= fits;
        if (fits) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (busy) begin
        quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
        steps_left <= steps_left - 1'b1;
        if (steps_left == STEP_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
