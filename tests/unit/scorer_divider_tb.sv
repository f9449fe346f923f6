// Sequential divider testbench

module scorer_divider_tb;

  localparam int WIDTH = 72;
  localparam int QUOTIENT_BITS = 16;
  localparam int RANDOM_DIVISIONS = 20000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     start = 1'b0;
  logic [WIDTH-1:0]         dividend = '0;
  logic [WIDTH-1:0]         divisor = '0;
  logic                     busy;
  logic                     done;
  logic                     overflow;
  logic [QUOTIENT_BITS-1:0] quotient;

  seq_divider #(
    .WIDTH        (WIDTH),
    .QUOTIENT_BITS(QUOTIENT_BITS)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .dividend(dividend),
    .divisor (divisor),
    .busy    (busy),
    .done    (done),
    .overflow(overflow),
    .quotient(quotient)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int longest = 0;

  // Divide once and compare with integer division
  task automatic divide(input logic [WIDTH-1:0] numerator, input logic [WIDTH-1:0] denominator);
    logic [WIDTH+QUOTIENT_BITS-1:0] scaled;
    logic [WIDTH+QUOTIENT_BITS-1:0] expected;
    logic                           expected_overflow;
    int                             cycles;
    @(negedge clk);
    dividend = numerator;
    divisor = denominator;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    dividend = '1;
    divisor = '1;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 40) begin
        $fatal(1, "divider: no done after 40 cycles");
      end
    end
    longest = cycles > longest ? cycles : longest;
    expected_overflow = numerator >= denominator;
    scaled = {numerator, 16'd0};
    expected = expected_overflow ? '1 : scaled / (WIDTH+QUOTIENT_BITS)'(denominator);
    if (overflow !== expected_overflow || (!overflow && quotient !== QUOTIENT_BITS'(expected)) || busy) begin
      if (errors < 10) begin
        $display("ERROR %0d / %0d: quotient %0d overflow %0d, expected %0d overflow %0d", numerator, denominator, quotient, overflow, QUOTIENT_BITS'(expected), expected_overflow);
      end
      errors++;
    end
    checked++;
  endtask

  function automatic logic [WIDTH-1:0] random_value();
    return WIDTH'({$urandom(), $urandom(), $urandom()}) >> $urandom_range(0, WIDTH - 1);
  endfunction

  initial begin
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Check edge cases
    $display("divider: edge cases");
    divide(0, 1);
    divide(1, 1);
    divide(1, 2);
    divide(2, 3);
    divide({WIDTH{1'b1}} - 1, {WIDTH{1'b1}});
    divide({WIDTH{1'b1}}, {WIDTH{1'b1}});
    divide({1'b1, {(WIDTH-1){1'b0}}}, {WIDTH{1'b1}});
    divide(65534, 65535);
    divide(5000, 15000);
    divide(0, 0);

    // Check random pairs, mostly with the dividend below the divisor
    $display("divider: %0d random divisions, seed %0d", RANDOM_DIVISIONS, seed);
    for (int index = 0; index < RANDOM_DIVISIONS; index++) begin
      first = random_value();
      second = random_value();
      if ($urandom_range(0, 9) != 0 && first > second) begin
        divide(second, first);
      end else begin
        divide(first, second);
      end
    end

    if (errors != 0) begin
      $fatal(1, "divider: FAIL, %0d errors in %0d divisions", errors, checked);
    end
    $display("divider: PASS, %0d divisions checked, at most %0d cycles from start to done", checked, longest);
    $finish;
  end

endmodule
