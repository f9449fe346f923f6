// Chip pins smoke test

`timescale 1ns / 1ps

module periph_chip_tb;

    localparam realtime CLK_HALF = 4.1665;
    localparam realtime PIX_HALF = 10.0;
    localparam realtime TCK_HALF = 50.0;
    localparam realtime SCLK_HALF = 50.0;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       pix_clk = 1'b0;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    logic       jtag_tck = 1'b0;
    logic       jtag_tms = 1'b1;
    logic       jtag_tdi = 1'b0;
    logic       jtag_trst_n = 1'b0;
    wire  [7:0] scan_out;
    wire        spi_miso;
    wire        jtag_tdo;
    wire        st_ready;
    wire        st_busy;
    wire        st_match;
    wire        st_error;

    always #(CLK_HALF) clk = !clk;
    always #(PIX_HALF) pix_clk = !pix_clk;

    int errors = 0;
    int checks = 0;

    fieldfare_chip u_chip (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .pix_clk     (pix_clk),
        .pix_data    (8'd0),
        .pix_lval    (1'b0),
        .pix_fval    (1'b0),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .jtag_tck    (jtag_tck),
        .jtag_tms    (jtag_tms),
        .jtag_tdi    (jtag_tdi),
        .jtag_trst_n (jtag_trst_n),
        .scan_out    (scan_out),
        .spi_miso    (spi_miso),
        .jtag_tdo    (jtag_tdo),
        .st_ready    (st_ready),
        .st_busy     (st_busy),
        .st_match    (st_match),
        .st_error    (st_error)
    );

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
        checks++;
        if (got != expected) begin
            errors++;
            $display("  FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
        end else begin
            $display("  ok   %s = 0x%0h", what, got);
        end
    endtask

    task automatic spi_byte(input logic [7:0] send, output logic [7:0] received);
        for (int i = 7; i >= 0; i--) begin
            spi_mosi = send[i];
            #(SCLK_HALF);
            spi_sclk    = 1'b1;
            received[i] = spi_miso;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
    endtask

    task automatic spi_access(input logic [7:0] command, input logic [7:0] address,
                              input logic [7:0] send, output logic [7:0] received);
        logic [7:0] unused;
        spi_cs_n = 1'b0;
        #(2 * SCLK_HALF);
        spi_byte(command, unused);
        spi_byte(address, unused);
        spi_byte(send, received);
        #(2 * SCLK_HALF);
        spi_cs_n = 1'b1;
        #(4 * SCLK_HALF);
    endtask

    task automatic spi_read_check(input string what, input logic [7:0] address, input logic [7:0] expected);
        logic [7:0] value;
        spi_access(8'h03, address, 8'h00, value);
        check(what, value, expected);
    endtask

    task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
        jtag_tms = tms;
        jtag_tdi = tdi;
        #(TCK_HALF);
        tdo      = jtag_tdo;
        jtag_tck = 1'b1;
        #(TCK_HALF);
        jtag_tck = 1'b0;
    endtask

    task automatic shift_ir(input logic [3:0] value);
        logic unused;
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
            tck_cycle(i == 3, value[i], unused);
        end
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
    endtask

    task automatic shift_dr(input int length, output logic [127:0] captured);
        logic unused;
        captured = '0;
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < length; i++) begin
            tck_cycle(i == length - 1, 1'b0, captured[i]);
        end
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
    endtask

    // Watch st_busy for the eight-cycle hold
    int busy_cycles = 0;
    int busy_longest = 0;

    always @(posedge clk) begin
        if (st_busy) begin
            busy_cycles <= busy_cycles + 1;
        end else begin
            busy_cycles <= 0;
        end
        if (busy_cycles > busy_longest) begin
            busy_longest <= busy_cycles;
        end
    end

    initial begin
        logic [7:0]   value;
        logic [127:0] captured;
        logic         unused;

        $display("periph_chip_tb: reset");
        #200;
        rst_n       = 1'b1;
        jtag_trst_n = 1'b1;
        #200;
        check("scan_out", scan_out, 0);
        check("status pins", {st_ready, st_busy, st_match, st_error}, 0);

        $display("periph_chip_tb: SPI through the pads");
        spi_read_check("CHIP_ID", 8'h00, 8'hF5);
        spi_access(8'h02, 8'h02, 8'h05, value);
        spi_read_check("CONTROL", 8'h02, 8'h05);
        spi_access(8'h02, 8'h03, 8'h02, value);
        spi_read_check("STATUS.TMPL_OK", 8'h04, 8'h04);

        $display("periph_chip_tb: JTAG through the pads");
        for (int i = 0; i < 5; i++) begin
            tck_cycle(1'b1, 1'b0, unused);
        end
        tck_cycle(1'b0, 1'b0, unused);
        shift_dr(32, captured);
        check("IDCODE", captured[31:0], 64'h1F1E_0001);

        $display("periph_chip_tb: self-test through the TAP");
        shift_ir(4'b1000);
        #60us;
        shift_ir(4'b1001);
        shift_dr(103, captured);
        check("done, running, fail", captured[2:0], 3'b001);
        check("SRAM fails", captured[12:3], 0);
        check("st_busy held through the run", busy_longest > 5000, 1);
        spi_read_check("BIST_STATE", 8'h38, 8'h01);
        spi_read_check("STATUS after the run", 8'h04, 8'h00);
        spi_read_check("BUFFERS after the run", 8'h05, 8'h00);

        if (errors == 0) begin
            $display("PASS periph_chip_tb: %0d checks", checks);
        end else begin
            $display("FAIL periph_chip_tb: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL periph_chip_tb: timeout");
        $finish;
    end

endmodule
