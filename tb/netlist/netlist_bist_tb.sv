// Netlist memory self-test bench

`timescale 1ns / 1ps

module netlist_bist_tb;

  localparam realtime CLK_PERIOD = 8.333;
  localparam realtime PIX_PERIOD = 20.0;
  localparam realtime TCK_PERIOD = 100.0;
  localparam realtime TDO_STROBE = 5.0;
  localparam int SRAMS = 10;
  localparam int ADDRESS_BITS = 9;

  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;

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
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  int core_cycles = 0;

  always @(posedge clk) begin
    core_cycles++;
  end

  // One TCK cycle: drive after the falling edge, strobe TDO after the rising edge,
  // 45 ns before the falling edge on which it changes next
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    #(TDO_STROBE);
    tdo = jtag_tdo;
  endtask

  // Scan an instruction or data register from Run-Test/Idle back to it, LSB first
  task automatic tap_scan(input bit instruction, input logic [127:0] data_in, input int length,
                          output logic [127:0] data_out);
    logic sample;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, sample);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, sample);
    end
    tck_cycle(1'b0, 1'b0, sample);
    tck_cycle(1'b0, 1'b0, sample);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
    end
    tck_cycle(1'b1, 1'b0, sample);
    tck_cycle(1'b0, 1'b0, sample);
  endtask

  int idcode = -1;
  int ir_idcode = -1;
  int ir_mbist_start = -1;
  int ir_mbist_status = -1;
  int status_bits = 0;
  int cycle_limit = 0;
  int expect_sram = -1;
  int expect_address = -1;
  bit idcode_only = 1'b0;
  string vcd_path;
  bit dumping = 1'b0;
  int errors = 0;

  logic [127:0] captured;
  logic [127:0] status;
  logic sample;
  int request_cycle;
  int waited;
  int wait_limit;
  bit busy_seen;
  realtime start_time;
  realtime end_time;
  logic [SRAMS-1:0] sram_fail;
  logic [ADDRESS_BITS-1:0] fail_address[SRAMS];

  // Each fact comes from the interface description through the script
  task automatic need(input string name, input int value);
    if (value < 0) begin
      $display("ERROR: no +%s given", name);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("idcode=%h", idcode));
    void'($value$plusargs("ir_idcode=%b", ir_idcode));
    void'($value$plusargs("ir_mbist_start=%b", ir_mbist_start));
    void'($value$plusargs("ir_mbist_status=%b", ir_mbist_status));
    void'($value$plusargs("status_bits=%d", status_bits));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("expect_sram=%d", expect_sram));
    void'($value$plusargs("expect_address=%d", expect_address));
    idcode_only = $test$plusargs("idcode_only");
    need("idcode", idcode);
    need("ir_idcode", ir_idcode);
    need("ir_mbist_start", ir_mbist_start);
    need("ir_mbist_status", ir_mbist_status);
    need("status_bits", status_bits - 1);
    need("cycle_limit", cycle_limit - 1);
    if (status_bits > 128 || status_bits < 3 + SRAMS * (1 + ADDRESS_BITS)) begin
      $display("ERROR: a status register of %0d bits cannot hold the ten results", status_bits);
      errors++;
    end

    // Reset the chip and the TAP, releasing jtag_trst_n with TMS high
    $display("netsim: resets asserted");
    repeat (16) @(posedge clk);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // IDCODE is selected in Test-Logic-Reset
    tck_cycle(1'b0, 1'b0, sample);
    tap_scan(1'b0, 128'h0, 32, captured);
    $display("netsim: IDCODE read as %h", captured[31:0]);
    if (captured[31:0] !== idcode[31:0]) begin
      $display("ERROR: IDCODE read as %h, the interface gives %h", captured[31:0], idcode[31:0]);
      errors++;
    end
    tap_scan(1'b1, 128'(ir_idcode), 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("ERROR: Capture-IR gave %b, not 0001", captured[3:0]);
      errors++;
    end

    if (!idcode_only) begin
      // Request the run at Update-IR and count core cycles until st_busy falls again
      tap_scan(1'b1, 128'(ir_mbist_start), 4, captured);
      request_cycle = core_cycles;
      start_time = $realtime;
      $display("netsim: MBIST_START at %0.3f ns, core cycle %0d", start_time, request_cycle);
      if ($value$plusargs("vcd=%s", vcd_path)) begin
        $dumpfile(vcd_path);
        $dumpvars(1, dut);
        dumping = 1'b1;
        $display("netsim: dumping every net of the netlist to %s", vcd_path);
      end
      // Wait past the limit as well, so that a slow run still reports its results
      wait_limit = 2 * cycle_limit > 20000 ? 2 * cycle_limit : 20000;
      busy_seen = 1'b0;
      waited = 0;
      while (!(busy_seen && st_busy === 1'b0) && waited < wait_limit) begin
        @(posedge clk);
        waited++;
        if (st_busy === 1'b1) begin
          busy_seen = 1'b1;
        end
        if (waited % 1000 == 0) begin
          $display("netsim: %0d core cycles since the request, st_busy %b", waited, st_busy);
        end
      end
      end_time = $realtime;
      if (dumping) begin
        $dumpflush;
        $dumpoff;
      end
      $display("FIGURE bist_start_ns %0.3f", start_time);
      $display("FIGURE bist_end_ns %0.3f", end_time);
      $display("FIGURE bist_cycles %0d", waited);
      if (!busy_seen) begin
        $display("ERROR: st_busy never rose after MBIST_START");
        errors++;
      end else if (st_busy !== 1'b0) begin
        $display("ERROR: st_busy still %b after %0d core cycles", st_busy, waited);
        errors++;
      end else if (waited > cycle_limit) begin
        $display("ERROR: the self-test ended after %0d core cycles, over the limit of %0d",
                 waited, cycle_limit);
        errors++;
      end

      // Read the results
      tap_scan(1'b1, 128'(ir_mbist_status), 4, captured);
      tap_scan(1'b0, 128'h0, status_bits, status);
      for (int s = 0; s < SRAMS; s++) begin
        sram_fail[s] = status[3 + s];
        fail_address[s] = status[3 + SRAMS + ADDRESS_BITS * s +: ADDRESS_BITS];
      end
      $display("netsim: MBIST_STATUS done %b running %b fail %b, SRAM fail bits %b (index 9 to 0)", status[0],
               status[1], status[2], sram_fail);
      for (int s = 0; s < SRAMS; s++) begin
        if (sram_fail[s] !== 1'b0) begin
          $display("netsim: SRAM %0d first failing address %0d", s, fail_address[s]);
        end
      end
      if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
        $display("ERROR: MBIST_STATUS shows done %b and running %b after the run", status[0], status[1]);
        errors++;
      end
      if (expect_sram < 0) begin
        if (status[2] !== 1'b0 || sram_fail !== '0) begin
          $display("ERROR: the self-test failed, SRAM fail bits %b", sram_fail);
          errors++;
        end
      end else begin
        if (status[2] !== 1'b1 || sram_fail !== SRAMS'(1) << expect_sram) begin
          $display("ERROR: fail %b and SRAM fail bits %b, expected SRAM %0d alone", status[2], sram_fail,
                   expect_sram);
          errors++;
        end
        if (fail_address[expect_sram] !== ADDRESS_BITS'(expect_address)) begin
          $display("ERROR: SRAM %0d first failing address %0d, expected %0d", expect_sram, fail_address[expect_sram],
                   expect_address);
          errors++;
        end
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
