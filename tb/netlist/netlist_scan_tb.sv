// Netlist scan shift bench

`timescale 1ns / 1ps

module netlist_scan_tb;

  localparam realtime SHIFT_PERIOD = 50.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire [7:0] scan_out;
  wire spi_miso;
  wire jtag_tdo;
  wire st_ready;
  wire st_busy;
  wire st_match;
  wire st_error;

  // clk and pix_clk come from one tester clock in shift mode
  fieldfare_chip dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .pix_clk(clk),
    .pix_data(8'h00),
    .pix_lval(1'b0),
    .pix_fval(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(1'b1),
    .scan_out(scan_out),
    .spi_miso(spi_miso),
    .jtag_tdo(jtag_tdo),
    .st_ready(st_ready),
    .st_busy(st_busy),
    .st_match(st_match),
    .st_error(st_error)
  );

  int length[CHAINS];
  bit inverted[CHAINS];
  int extra = 200;
  int cycles;
  int errors = 0;
  int checked[CHAINS];
  int mismatches[CHAINS];
  logic [15:0] lfsr[CHAINS];
  logic driven[CHAINS][MAX_CYCLES];
  logic expected;
  int value;

  // A different 16-bit LFSR sequence on each chain, so that crossed chains show
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      inverted[c] = 1'b0;
      checked[c] = 0;
      mismatches[c] = 0;
      lfsr[c] = 16'hACE1 ^ (16'h1111 * (c + 1));
      if ($value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        length[c] = value;
      end else begin
        $display("ERROR: no +length%0d given", c);
        errors++;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        inverted[c] = value[0];
      end
      if (length[c] > cycles) begin
        cycles = length[c];
      end
    end
    void'($value$plusargs("extra=%d", extra));
    cycles += extra;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("NETSIM FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("netsim: chain %0d length %0d%0s", c, length[c], inverted[c] ? ", inverted at scan_out" : "");
    end
    $display("netsim: shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      // Drive scan_in in the low phase
      for (int c = 0; c < CHAINS; c++) begin
        driven[c][edge_count - 1] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c] = lfsr_step(lfsr[c]);
      end
      #(SHIFT_PERIOD / 4);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      #(SHIFT_PERIOD / 4 - 1.0);

      // Strobe scan_out before the next edge
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0) begin
          continue;
        end
        if (edge_count == length[c] - 1 && (scan_out[c] === 1'b0 || scan_out[c] === 1'b1)) begin
          // Flops start unknown, so a known bit one edge early means a shorter chain
          $display("ERROR: chain %0d shows %b after %0d edges, before its first bit can arrive", c, scan_out[c],
                   edge_count);
          mismatches[c]++;
        end
        if (edge_count >= length[c]) begin
          expected = driven[c][edge_count - length[c]] ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 5) begin
              $display("ERROR: chain %0d gives %b after %0d edges, bit %0d was %b", c, scan_out[c], edge_count,
                       edge_count - length[c], expected);
            end
            mismatches[c]++;
          end
        end
      end
      #1.0;
      if (edge_count % 500 == 0) begin
        $display("netsim: %0d of %0d shift cycles", edge_count, cycles);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("netsim: chain %0d not simulated, it has no traced length", c);
        errors++;
      end else if (mismatches[c] == 0) begin
        $display("netsim: chain %0d PASS, %0d bits checked after %0d flops", c, checked[c], length[c]);
      end else begin
        $display("netsim: chain %0d FAIL, %0d of %0d bits wrong", c, mismatches[c], checked[c]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
