// Pixel capture smoke test

`timescale 1ns / 1ps

module periph_capture_tb;

    localparam realtime CLK_HALF = 4.1665;
    localparam realtime PIX_HALF = 10.0;

    logic clk = 1'b0;
    logic pix_clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_pix_n;
    logic rst_core_n;

    always #(CLK_HALF) clk = !clk;
    always #(PIX_HALF) pix_clk = !pix_clk;

    // Camera pins
    logic [7:0] pix_data = 8'd0;
    logic       pix_lval = 1'b0;
    logic       pix_fval = 1'b0;

    // Host settings
    logic        capture_en = 1'b0;
    logic [11:0] roi_x = 12'd0;
    logic [11:0] roi_y = 12'd0;

    // Capture outputs
    logic        word_wr_en;
    logic [8:0]  word_wr_addr;
    logic [63:0] word_wr_data;
    logic        frame_begin;
    logic        frame_complete;
    logic        frame_abort;

    // Readback port
    logic        read_en = 1'b0;
    logic [8:0]  read_addr = 9'd0;
    logic [63:0] rdata;

    int errors = 0;
    int checks = 0;

    reset_sync u_clk_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_core_n)
    );

    reset_sync u_pix_reset_sync (
        .clk        (pix_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_pix_n)
    );

    pix_capture u_capture (
        .pix_clk        (pix_clk),
        .pix_rst_n      (rst_pix_n),
        .pix_data       (pix_data),
        .pix_lval       (pix_lval),
        .pix_fval       (pix_fval),
        .clk            (clk),
        .rst_n          (rst_core_n),
        .capture_en     (capture_en),
        .roi_x          (roi_x),
        .roi_y          (roi_y),
        .bist_running   (1'b0),
        .word_wr_en     (word_wr_en),
        .word_wr_addr   (word_wr_addr),
        .word_wr_data   (word_wr_data),
        .frame_begin    (frame_begin),
        .frame_complete (frame_complete),
        .frame_abort    (frame_abort)
    );

    sram_collar u_roi0 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (word_wr_en || read_en),
        .wen          (word_wr_en),
        .ren          (!word_wr_en),
        .addr         (word_wr_en ? word_wr_addr : read_addr),
        .din          (word_wr_data),
        .bit_mask     ({64{1'b1}}),
        .rdata        (rdata),
        .bist_en      (1'b0),
        .bist_men     (1'b0),
        .bist_wen     (1'b0),
        .bist_ren     (1'b0),
        .bist_addr    (9'd0),
        .bist_pattern (1'b0),
        .bist_clear   (1'b0),
        .check_en     (1'b0),
        .check_expect (1'b0),
        .check_addr   (9'd0),
        .fail         (),
        .fail_address ()
    );

    task automatic check(input string what, input longint got, input longint expected);
        checks++;
        if (got != expected) begin
            errors++;
            $display("  FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
        end else begin
            $display("  ok   %s = 0x%0h", what, got);
        end
    endtask

    // Count the frame events and order them against the words
    int     begins = 0;
    int     completes = 0;
    int     aborts = 0;
    int     words = 0;
    longint cycle = 0;
    longint last_word_cycle = 0;
    longint complete_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (word_wr_en) begin
            words           <= words + 1;
            last_word_cycle <= cycle;
        end
        if (frame_begin) begin
            begins <= begins + 1;
        end
        if (frame_complete) begin
            completes      <= completes + 1;
            complete_cycle <= cycle;
        end
        if (frame_abort) begin
            aborts <= aborts + 1;
        end
    end

    function automatic logic [7:0] pixel(input int x, input int y, input int seed);
        return 8'((x * 3 + y * 5 + seed * 11) & 255);
    endfunction

    // Send a frame of width x lines, data and valids changing after the falling edge
    task automatic send_frame(input int width, input int lines, input int seed);
        @(negedge pix_clk);
        pix_fval = 1'b1;
        repeat (3) @(negedge pix_clk);
        for (int y = 0; y < lines; y++) begin
            pix_lval = 1'b1;
            for (int x = 0; x < width; x++) begin
                pix_data = pixel(x, y, seed);
                @(negedge pix_clk);
            end
            pix_lval = 1'b0;
            repeat (6) @(negedge pix_clk);
        end
        pix_fval = 1'b0;
        repeat (10) @(negedge pix_clk);
    endtask

    task automatic check_buffer(input int origin_x, input int origin_y, input int seed);
        int mismatches = 0;
        for (int address = 0; address < 512; address++) begin
            logic [63:0] expected;
            @(negedge clk);
            read_en   = 1'b1;
            read_addr = 9'(address);
            @(negedge clk);
            read_en = 1'b0;
            @(negedge clk);
            for (int b = 0; b < 8; b++) begin
                expected[8*b +: 8] = pixel(origin_x + (address % 8) * 8 + b, origin_y + address / 8, seed);
            end
            if (rdata != expected) begin
                mismatches++;
                if (mismatches <= 4) begin
                    $display("  word %0d: got %h, expected %h", address, rdata, expected);
                end
            end
        end
        check("mismatching ROI words", mismatches, 0);
    endtask

    initial begin
        $display("periph_capture_tb: reset, capture disabled");
        #100;
        rst_n = 1'b1;
        #200;
        send_frame(80, 70, 1);
        check("frames begun while disabled", begins, 0);

        $display("periph_capture_tb: full frame, ROI at (5, 3)");
        roi_x      = 12'd5;
        roi_y      = 12'd3;
        capture_en = 1'b1;
        #200;
        send_frame(80, 70, 2);
        #200;
        check("frame_begin", begins, 1);
        check("frame_complete", completes, 1);
        check("frame_abort", aborts, 0);
        check("words", words, 512);
        check("complete after the last word", complete_cycle > last_word_cycle, 1);
        check_buffer(5, 3, 2);

        $display("periph_capture_tb: ROI line cut short");
        roi_x = 12'd20;
        #200;
        send_frame(80, 70, 3);
        #200;
        check("frame_begin", begins, 2);
        check("frame_complete", completes, 1);
        check("frame_abort", aborts, 1);

        $display("periph_capture_tb: frame valid falls early");
        roi_x = 12'd0;
        #200;
        send_frame(64, 40, 4);
        #200;
        check("frame_begin", begins, 3);
        check("frame_abort", aborts, 2);

        $display("periph_capture_tb: reset released in the middle of a frame");
        roi_y = 12'd0;
        #200;
        fork
            send_frame(64, 66, 5);
            begin
                #3us;
                rst_n = 1'b0;
                #100;
                rst_n = 1'b1;
            end
        join
        #200;
        check("events of the frame cut by the reset", begins + completes + aborts, 4 + 1 + 2);
        send_frame(70, 64, 6);
        #200;
        check("frame_complete of the next frame", completes, 2);
        check_buffer(0, 0, 6);

        if (errors == 0) begin
            $display("PASS periph_capture_tb: %0d checks", checks);
        end else begin
            $display("FAIL periph_capture_tb: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL periph_capture_tb: timeout");
        $finish;
    end

endmodule
