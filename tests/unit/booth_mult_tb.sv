// Booth multiplier testbench

module booth_mult_tb;

  localparam int RANDOM_PAIRS = 100000;
  localparam int TAG_WIDTH = 17;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic signed [36:0]   multiplicand = '0;
  logic signed [36:0]   multiplier = '0;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic signed [73:0]   product;

  booth_mult #(
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .product     (product)
  );

  always #5 clk = ~clk;

  // Expected products in issue order
  logic signed [73:0]   expected_queue [$];
  logic [TAG_WIDTH-1:0] tag_queue [$];
  int                   checked = 0;
  int                   errors = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      if (expected_queue.size() == 0) begin
        $display("ERROR unexpected product %0d", product);
        errors++;
      end else begin
        if (product !== expected_queue[0] || out_tag !== tag_queue[0]) begin
          if (errors < 10) begin
            $display("ERROR tag %0d product %0d expected %0d (tag %0d)", out_tag, product, expected_queue[0], tag_queue[0]);
          end
          errors++;
        end
        void'(expected_queue.pop_front());
        void'(tag_queue.pop_front());
        checked++;
      end
    end
  end

  // Issue one pair on the falling edge, with an idle cycle now and then
  task automatic issue(input logic signed [36:0] a, input logic signed [36:0] b, input bit gap);
    @(negedge clk);
    multiplicand = a;
    multiplier = b;
    in_valid = 1'b1;
    in_tag = in_tag + 1'b1;
    expected_queue.push_back(74'(a) * 74'(b));
    tag_queue.push_back(in_tag);
    if (gap) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  function automatic logic signed [36:0] random_operand();
    int kind;
    logic [36:0] value;
    kind = $urandom_range(0, 5);
    value = 37'({$urandom(), $urandom()});
    case (kind)
      0: return value;
      1: return 37'(signed'(value[19:0]));
      2: return value >> $urandom_range(0, 36);
      3: return -(value >> $urandom_range(0, 36));
      4: return value | 37'h0F_FFFF_FFFF;
      default: return {value[36], 36'd0} | 37'(value[2:0]);
    endcase
  endfunction

  logic signed [36:0] corners [$];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Build the corner list
    corners = '{0, 1, 2, 3, 4, 5, 7, 8, -1, -2, -3, -4, -5, -7, -8};
    corners.push_back(37'sh0F_FFFF_FFFF);
    corners.push_back(37'sh10_0000_0000);
    corners.push_back(37'sh10_0000_0001);
    corners.push_back(37'sh0F_FFFF_FFFE);
    corners.push_back(37'sh15_5555_5555);
    corners.push_back(37'sh0A_AAAA_AAAA);
    corners.push_back(37'sh1F_FFFF_FFF8);
    corners.push_back(37'sh0E_DCBA_9876);
    for (int shift = 3; shift < 36; shift += 4) begin
      corners.push_back(37'sd1 <<< shift);
      corners.push_back(-(37'sd1 <<< shift));
      corners.push_back((37'sd3 <<< shift) - 1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Check every pair of corner values
    $display("booth_mult: %0d corner values, %0d pairs", corners.size(), corners.size() * corners.size());
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        issue(corners[i], corners[j], 1'b0);
      end
    end

    // Check random pairs
    $display("booth_mult: %0d random pairs, seed %0d", RANDOM_PAIRS, seed);
    for (int pair = 0; pair < RANDOM_PAIRS; pair++) begin
      issue(random_operand(), random_operand(), $urandom_range(0, 15) == 0);
      if (pair % 25000 == 24999) begin
        $display("booth_mult: %0d random pairs issued, %0d errors", pair + 1, errors);
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (6) @(negedge clk);

    if (expected_queue.size() != 0) begin
      $display("ERROR %0d products missing", expected_queue.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "booth_mult: FAIL, %0d errors in %0d products", errors, checked);
    end
    $display("booth_mult: PASS, %0d products checked", checked);
    $finish;
  end

endmodule
