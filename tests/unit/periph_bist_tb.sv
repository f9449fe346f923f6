// TAP and memory self-test smoke test

`timescale 1ns / 1ps

module periph_bist_tb;

    localparam realtime CLK_HALF = 4.1665;
    localparam realtime TCK_HALF = 50.0;
    localparam int      SRAMS = 10;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;

    // JTAG pins
    logic jtag_tck = 1'b0;
    logic jtag_trst_n = 1'b0;
    logic jtag_tms = 1'b1;
    logic jtag_tdi = 1'b0;
    logic jtag_tdo;

    // Self-test wiring
    logic        bist_request;
    logic        bist_acknowledge;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic        bist_pattern;
    logic        bist_clear;
    logic        check_en;
    logic        check_expect;
    logic [8:0]  check_addr;
    logic        bist_running;
    logic        bist_done;
    logic [SRAMS-1:0] sram_fail;
    logic [8:0]  sram_fail_address [SRAMS];
    logic [89:0] bist_fail_address;
    logic [63:0] sram_rdata [SRAMS];

    // Functional reads on every cycle, blocked as ncc_core blocks them
    logic        functional_enable;
    logic [8:0]  functional_addr = 9'd0;

    int errors = 0;
    int checks = 0;

    assign functional_enable = !bist_running;

    always @(posedge clk) begin
        functional_addr <= functional_addr + 9'd7;
    end

    jtag_tap u_tap (
        .jtag_tck          (jtag_tck),
        .jtag_trst_n       (jtag_trst_n),
        .test_mode         (1'b0),
        .jtag_tms          (jtag_tms),
        .jtag_tdi          (jtag_tdi),
        .jtag_tdo          (jtag_tdo),
        .bist_request      (bist_request),
        .bist_acknowledge  (bist_acknowledge),
        .bist_done         (bist_done),
        .bist_running      (bist_running),
        .bist_fail         (|sram_fail),
        .bist_sram_fail    (sram_fail),
        .bist_fail_address (bist_fail_address)
    );

    mbist_ctrl u_mbist (
        .clk              (clk),
        .rst_n            (rst_n),
        .bist_request     (bist_request),
        .bist_acknowledge (bist_acknowledge),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_pattern     (bist_pattern),
        .bist_clear       (bist_clear),
        .check_en         (check_en),
        .check_expect     (check_expect),
        .check_addr       (check_addr),
        .bist_running     (bist_running),
        .bist_running_next (),
        .bist_done        (bist_done)
    );

    for (genvar i = 0; i < SRAMS; i++) begin : g_sram
        sram_collar u_collar (
            .clk          (clk),
            .rst_n        (rst_n),
            .men          (functional_enable),
            .wen          (1'b0),
            .ren          (1'b1),
            .addr         (functional_addr),
            .din          (64'd0),
            .bit_mask     (64'd0),
            .rdata        (sram_rdata[i]),
            .bist_en      (bist_en),
            .bist_men     (bist_men),
            .bist_wen     (bist_wen),
            .bist_ren     (bist_ren),
            .bist_addr    (bist_addr),
            .bist_pattern (bist_pattern),
            .bist_clear   (bist_clear),
            .check_en     (check_en),
            .check_expect (check_expect),
            .check_addr   (check_addr),
            .fail         (sram_fail[i]),
            .fail_address (sram_fail_address[i])
        );

        assign bist_fail_address[9*i +: 9] = sram_fail_address[i];
    end

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
        checks++;
        if (got != expected) begin
            errors++;
            $display("  FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
        end else begin
            $display("  ok   %s = 0x%0h", what, got);
        end
    endtask

    // Keep A_MEN and A_BIST_MEN low two cycles before and after every A_BIST_EN change.
    // At each edge the history holds the three cycles before the one just sampled.
    logic       access;
    logic [2:0] en_history = 3'd0;
    logic [2:0] access_history = 3'd0;
    int         guard_violations = 0;

    assign access = functional_enable || bist_men;

    always @(posedge clk) begin
        en_history     <= {en_history[1:0], bist_en};
        access_history <= {access_history[1:0], access};
        if (en_history[0] != en_history[1] && (access_history != 3'd0 || access)) begin
            guard_violations <= guard_violations + 1;
        end
    end

    // Count runs and their length
    int     runs = 0;
    longint run_start = 0;
    longint run_cycles = 0;
    longint cycle = 0;
    logic   request_seen = 1'b0;
    logic   done_seen = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        request_seen <= bist_request;
        done_seen    <= bist_done;
        if (bist_request && !request_seen) begin
            run_start <= cycle;
        end
        if (bist_clear) begin
            runs <= runs + 1;
        end
        if (bist_done && !done_seen) begin
            run_cycles <= cycle - run_start;
        end
    end

    // Faults in u_tmpl3: a stuck-at-0 cell at word 0x123, and a stuck-at-1 cell at word 0x050
    // that lasts only through the first two March elements, so that the first and the last
    // failing address differ
    logic inject_fault = 1'b0;
    logic inject_early = 1'b0;

    always @(negedge clk) begin
        if (inject_fault) begin
            g_sram[5].u_collar.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h123][17] = 1'b0;
        end
        if (inject_early) begin
            g_sram[5].u_collar.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h050][40] = 1'b1;
        end
    end

    // One TCK cycle, TDO sampled just before the rising edge
    task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
        jtag_tms = tms;
        jtag_tdi = tdi;
        #(TCK_HALF);
        tdo      = jtag_tdo;
        jtag_tck = 1'b1;
        #(TCK_HALF);
        jtag_tck = 1'b0;
    endtask

    task automatic tap_reset();
        logic unused;
        for (int i = 0; i < 5; i++) begin
            tck_cycle(1'b1, 1'b0, unused);
        end
        tck_cycle(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle through Shift-IR and back
    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        logic unused;
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
            tck_cycle(i == 3, value[i], captured[i]);
        end
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle through Shift-DR and back, LSB first
    task automatic shift_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
        logic unused;
        captured = '0;
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < length; i++) begin
            tck_cycle(i == length - 1, value[i], captured[i]);
        end
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
    endtask

    task automatic read_status(output logic [102:0] status);
        logic [3:0]   unused_ir;
        logic [127:0] captured;
        shift_ir(4'b1001, unused_ir);
        shift_dr(103, '0, captured);
        status = captured[102:0];
    endtask

    task automatic wait_done(output logic [102:0] status);
        status = '0;
        for (int i = 0; i < 40 && !status[0]; i++) begin
            #10us;
            read_status(status);
        end
    endtask

    initial begin
        logic [3:0]   captured_ir;
        logic [127:0] captured;
        logic [102:0] status;

        $display("periph_bist_tb: IDCODE after reset");
        #200;
        rst_n       = 1'b1;
        jtag_trst_n = 1'b1;
        tap_reset();
        shift_dr(32, '0, captured);
        check("IDCODE", captured[31:0], 64'h1F1E_0001);

        $display("periph_bist_tb: instruction capture and BYPASS");
        shift_ir(4'b1111, captured_ir);
        check("Capture-IR", captured_ir, 4'b0001);
        shift_dr(9, 128'h0A5, captured);
        check("BYPASS delays by one", captured[8:0], 64'h14A);
        shift_ir(4'b0110, captured_ir);
        shift_dr(9, 128'h0A5, captured);
        check("unused code selects BYPASS", captured[8:0], 64'h14A);

        $display("periph_bist_tb: status before any run");
        read_status(status);
        check("done, running, fail", status[2:0], 3'b000);

        $display("periph_bist_tb: clean run");
        shift_ir(4'b1000, captured_ir);
        wait_done(status);
        check("done", status[0], 1);
        check("fail", status[2], 0);
        check("SRAM fails", status[12:3], 0);
        check("runs", runs, 1);
        $display("  run took %0d core cycles from request to done", run_cycles);
        check("run within 5,200 cycles", run_cycles <= 5200, 1);

        $display("periph_bist_tb: run with stuck cells in u_tmpl3");
        inject_fault = 1'b1;
        inject_early = 1'b1;
        shift_ir(4'b1000, captured_ir);
        read_status(status);
        check("old done hidden after the request", status[0], 0);
        wait (u_mbist.element == 3'd2);
        inject_early = 1'b0;
        wait_done(status);
        check("done", status[0], 1);
        check("fail", status[2], 1);
        check("SRAM fails", status[12:3], 10'b00_0010_0000);
        check("first failing address of u_tmpl3", status[13 + 9*5 +: 9], 9'h050);
        check("other addresses", 64'(|(status[102:13] & ~(90'h1FF << (9*5)))), 0);
        read_status(status);
        check("results held", {status[12:3], status[13 + 9*5 +: 9]}, {10'b00_0010_0000, 9'h050});

        $display("periph_bist_tb: TAP reset in the middle of a run");
        shift_ir(4'b1000, captured_ir);
        #20us;
        jtag_trst_n = 1'b0;
        #300;
        jtag_trst_n = 1'b1;
        tap_reset();
        shift_dr(32, '0, captured);
        check("IDCODE after TAP reset", captured[31:0], 64'h1F1E_0001);
        wait_done(status);
        check("done", status[0], 1);
        check("SRAM fails", status[12:3], 10'b00_0010_0000);
        check("first failing address of u_tmpl3", status[13 + 9*5 +: 9], 9'h123);
        check("runs", runs, 3);

        check("A_BIST_EN guard violations", guard_violations, 0);

        if (errors == 0) begin
            $display("PASS periph_bist_tb: %0d checks", checks);
        end else begin
            $display("FAIL periph_bist_tb: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL periph_bist_tb: timeout");
        $finish;
    end

endmodule
