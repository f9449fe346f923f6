// Netlist four-state bench

`timescale 1ns / 1ps

module netlist_xprop_tb;

  localparam realtime CLK_PERIOD = 8.333;
  localparam realtime PIX_PERIOD = 20.0;
  localparam realtime TCK_PERIOD = 100.0;
  localparam realtime SCLK_HALF = 50.0;
  localparam int PIN_COUNT = 14;

  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire [7:0] scan_out;
  wire spi_miso;
  wire jtag_tdo;
  wire st_ready;
  wire st_busy;
  wire st_match;
  wire st_error;

  fieldfare_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .pix_clk(pix_clk),
    .pix_data(8'h00),
    .pix_lval(1'b0),
    .pix_fval(1'b0),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .scan_out(scan_out),
    .spi_miso(spi_miso),
    .jtag_tdo(jtag_tdo),
    .st_ready(st_ready),
    .st_busy(st_busy),
    .st_match(st_match),
    .st_error(st_error)
  );

  // Free-running clocks, the camera idle between frames
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // Output pins in one word, named for the reports
  wire [PIN_COUNT-1:0] pins = {scan_out, spi_miso, jtag_tdo, st_ready, st_busy, st_match, st_error};

  function automatic string pin_name(input int index);
    case (index)
      0: return "st_error";
      1: return "st_match";
      2: return "st_busy";
      3: return "st_ready";
      4: return "jtag_tdo";
      5: return "spi_miso";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  int idle_cycles = 2000;
  int chip_id = -1;
  int errors = 0;
  int samples = 0;
  int unknown_samples[PIN_COUNT];
  realtime first_unknown[PIN_COUNT];
  bit checking = 1'b0;
  bit transfer = 1'b0;

  initial begin
    for (int i = 0; i < PIN_COUNT; i++) begin
      unknown_samples[i] = 0;
    end
  end

  // Sample every output in the middle of each core cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < PIN_COUNT; i++) begin
        if (pins[i] !== 1'b0 && pins[i] !== 1'b1) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("ERROR: %s is %b at %0.3f ns", pin_name(i), pins[i], $realtime);
          end
          unknown_samples[i]++;
        end else if (pins[i] !== 1'b0 && !(i == 5 && transfer)) begin
          // Every pin is low while idle, spi_miso only outside the transfer
          if (errors < 10) begin
            $display("ERROR: %s is high at %0.3f ns while the chip is idle", pin_name(i), $realtime);
          end
          errors++;
        end
      end
    end
  end

  // Shift one SPI byte in mode 0, MSB first, and return what spi_miso gave
  task automatic spi_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = out_byte[i];
      #(SCLK_HALF);
      in_byte[i] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  logic [7:0] during_command;
  logic [7:0] during_address;
  logic [7:0] value;
  int unknown_pins;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (!$value$plusargs("chip_id=%h", chip_id)) begin
      $display("ERROR: no +chip_id given");
      errors++;
    end

    // Hold both resets with TMS high, then release jtag_trst_n first
    $display("netsim: resets asserted");
    repeat (16) @(posedge clk);
    jtag_trst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Release rst_n away from a clock edge, as a board would
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("netsim: resets released at %0.3f ns, sampling every core cycle", $realtime);
    repeat (idle_cycles) @(posedge clk);

    // Read CHIP_ID once, then idle again
    $display("netsim: reading CHIP_ID over SPI at %0.3f ns", $realtime);
    @(negedge clk);
    spi_cs_n = 1'b0;
    transfer = 1'b1;
    #(SCLK_HALF);
    spi_byte(8'h03, during_command);
    spi_byte(8'h00, during_address);
    spi_byte(8'h00, value);
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    repeat (4) @(posedge clk);
    transfer = 1'b0;
    $display("netsim: CHIP_ID read as %h, spi_miso gave %h and %h during the command and address", value,
             during_command, during_address);
    if (value !== chip_id[7:0]) begin
      $display("ERROR: CHIP_ID read as %h, the interface gives %h", value, chip_id[7:0]);
      errors++;
    end
    if (during_command !== 8'h00 || during_address !== 8'h00) begin
      $display("ERROR: spi_miso was not low during the command and address bytes");
      errors++;
    end
    repeat (idle_cycles / 4) @(posedge clk);
    checking = 1'b0;

    // Summarize each pin
    unknown_pins = 0;
    for (int i = 0; i < PIN_COUNT; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("netsim: %-12s unknown in %0d of %0d samples, first at %0.3f ns", pin_name(i), unknown_samples[i],
                 samples, first_unknown[i]);
        unknown_pins++;
      end
    end
    $display("netsim: %0d samples of %0d output pins, %0d pins ever unknown", samples, PIN_COUNT, unknown_pins);
    errors += unknown_pins;
    if (errors == 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
