// Pixel capture smoke test

`timescale 1ns / 1ps

module periph_capture_tb;

    localparam realtime CLK_HALF = 4.1665;
    localparam realtime PIX_HALF = 10.0;
    localparam realtime PIX_PERIOD = 2 * PIX_HALF;

    // Frame starts this many pix_clk cycles after a commit must take the new origin
    localparam realtime BOUND_CYCLES = 6;

    // Two origins whose first bytes differ from each other and from their mixes
    localparam int A_X = 5;
    localparam int A_Y = 3;
    localparam int B_X = 16;
    localparam int B_Y = 1;

    logic clk = 1'b0;
    logic pix_clk = 1'b0;
    logic pix_run = 1'b1;
    logic rst_n = 1'b0;
    logic rst_pix_n;
    logic rst_core_n;

    always #(CLK_HALF) clk = !clk;

    // Park pix_clk low while pix_run is clear
    always #(PIX_HALF) pix_clk = pix_run && !pix_clk;

    // Camera pins
    logic [7:0] pix_data = 8'd0;
    logic       pix_lval = 1'b0;
    logic       pix_fval = 1'b0;

    // Register bus, driven after the falling edge of clk
    logic [7:0] bus_addr = 8'd0;
    logic       bus_write = 1'b0;
    logic [7:0] bus_wdata = 8'd0;
    logic [7:0] bus_rdata;

    // Host settings and the origin handshake
    logic        capture_en;
    logic [11:0] roi_held_x;
    logic [11:0] roi_held_y;
    logic        roi_request;
    logic        roi_acknowledge;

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

    reg_file u_regs (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .bus_addr         (bus_addr),
        .bus_write        (bus_write),
        .bus_wdata        (bus_wdata),
        .bus_read         (1'b0),
        .bus_rdata        (bus_rdata),
        .cs_n_sync        (1'b1),
        .auto_start       (),
        .capture_en       (capture_en),
        .prune_en         (),
        .cmd_start        (),
        .tmpl_valid       (),
        .range_x_first    (),
        .range_x_last     (),
        .range_y_first    (),
        .range_y_last     (),
        .range_t_first    (),
        .range_t_last     (),
        .roi_held_x       (roi_held_x),
        .roi_held_y       (roi_held_y),
        .roi_request      (roi_request),
        .roi_acknowledge  (roi_acknowledge),
        .stat_wr          (),
        .stat_index       (),
        .stat_sum         (),
        .stat_energy      (),
        .tmpl_wr_en       (),
        .tmpl_wr_sram     (),
        .tmpl_wr_addr     (),
        .tmpl_wr_lane     (),
        .tmpl_wr_data     (),
        .busy             (1'b0),
        .buffer_state     (4'd0),
        .err_no_frame     (1'b0),
        .err_no_templates (1'b0),
        .err_start_busy   (1'b0),
        .err_aborted      (1'b0),
        .frame_skipped    (1'b0),
        .frame_abort      (frame_abort),
        .frames_captured  (8'd0),
        .frames_skipped   (8'd0),
        .result_valid     (1'b0),
        .result_x         (6'd0),
        .result_y         (6'd0),
        .result_tmpl      (5'd0),
        .result_q         (16'd0),
        .result_dx        (9'd0),
        .result_dy        (9'd0),
        .result_da        (9'd0),
        .result_flags     (6'd0),
        .result_frame     (8'd0),
        .result_passes    (16'd0),
        .result_cycles    (24'd0),
        .bist_running     (1'b0),
        .bist_done        (1'b0),
        .bist_fail        (1'b0),
        .bist_sram_fail   (10'd0),
        .status_ready     (),
        .status_busy      (),
        .status_match     (),
        .status_error     ()
    );

    pix_capture u_capture (
        .pix_clk         (pix_clk),
        .pix_rst_n       (rst_pix_n),
        .pix_data        (pix_data),
        .pix_lval        (pix_lval),
        .pix_fval        (pix_fval),
        .clk             (clk),
        .rst_n           (rst_core_n),
        .capture_en      (capture_en),
        .roi_held_x      (roi_held_x),
        .roi_held_y      (roi_held_y),
        .roi_request     (roi_request),
        .roi_acknowledge (roi_acknowledge),
        .bist_running    (1'b0),
        .bist_running_next (1'b0),
        .word_wr_en      (word_wr_en),
        .word_wr_addr    (word_wr_addr),
        .word_wr_data    (word_wr_data),
        .frame_begin     (frame_begin),
        .frame_complete  (frame_complete),
        .frame_abort     (frame_abort)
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
    int          begins = 0;
    int          completes = 0;
    int          aborts = 0;
    int          words = 0;
    longint      cycle = 0;
    longint      last_word_cycle = 0;
    longint      complete_cycle = 0;
    int          word_epoch = 0;
    int          first_word_epoch = -1;
    logic [63:0] first_word;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (word_wr_en) begin
            words           <= words + 1;
            last_word_cycle <= cycle;
        end
        if (word_wr_en && word_wr_addr == 9'd0 && first_word_epoch != word_epoch) begin
            first_word_epoch <= word_epoch;
            first_word       <= word_wr_data;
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

    // Record each origin that pix_clk takes, which the held value still shows at its acknowledge
    int          takes = 0;
    realtime     take_time = 0;
    logic [23:0] take_origin;

    always @(roi_acknowledge) begin
        if (rst_pix_n) begin
            takes       = takes + 1;
            take_time   = $realtime;
            take_origin = {roi_held_y, roi_held_x};
        end
    end

    function automatic logic [7:0] pixel(input int x, input int y, input int seed);
        return 8'((x * 3 + y * 5 + seed * 11) & 255);
    endfunction

    function automatic logic [63:0] line_word(input int x, input int y, input int seed);
        for (int b = 0; b < 8; b++) begin
            line_word[8*b +: 8] = pixel(x + b, y, seed);
        end
    endfunction

    // Send a frame of width x lines, data and valids changing after the falling edge
    realtime frame_rise = 0;

    task automatic send_frame(input int width, input int lines, input int seed);
        @(negedge pix_clk);
        pix_fval   = 1'b1;
        frame_rise = $realtime;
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
            expected = line_word(origin_x + (address % 8) * 8, origin_y + address / 8, seed);
            if (rdata != expected) begin
                mismatches++;
                if (mismatches <= 4) begin
                    $display("  word %0d: got %h, expected %h", address, rdata, expected);
                end
            end
        end
        check("mismatching ROI words", mismatches, 0);
    endtask

    // Write register bytes in consecutive clk cycles and return the edge that took the last one
    task automatic bus_write_bytes(input logic [7:0] addresses[$], input logic [7:0] values[$],
                                   output realtime taken);
        @(negedge clk);
        foreach (addresses[i]) begin
            bus_addr  = addresses[i];
            bus_wdata = values[i];
            bus_write = 1'b1;
            @(posedge clk);
            taken = $realtime;
            @(negedge clk);
        end
        bus_write = 1'b0;
    endtask

    task automatic bus_read_byte(input logic [7:0] address, output logic [7:0] value);
        @(negedge clk);
        bus_addr = address;
        #1;
        value = bus_rdata;
    endtask

    task automatic stage_origin(input int x, input int y);
        realtime unused;
        bus_write_bytes('{8'h08, 8'h09, 8'h0A, 8'h0B}, '{8'(x), 8'(x >> 8), 8'(y), 8'(y >> 8)}, unused);
    endtask

    task automatic commit_origin(output realtime taken);
        bus_write_bytes('{8'h03}, '{8'h10}, taken);
    endtask

    task automatic wait_origin_taken();
        logic [7:0] status;
        do begin
            bus_read_byte(8'h04, status);
        end while (status[7]);
    endtask

    task automatic set_origin(input int x, input int y);
        realtime unused;
        stage_origin(x, y);
        commit_origin(unused);
        wait_origin_taken();
    endtask

    task automatic set_capture(input logic enable);
        realtime unused;
        bus_write_bytes('{8'h02}, '{{6'd0, enable, 1'b0}}, unused);
    endtask

    // Name the origin a frame used from its first ROI word: 1 for A, 2 for B, 0 for neither
    function automatic int origin_used(input int seed);
        if (first_word_epoch != word_epoch) begin
            return -1;
        end else if (first_word == line_word(A_X, A_Y, seed)) begin
            return 1;
        end else if (first_word == line_word(B_X, B_Y, seed)) begin
            return 2;
        end
        return 0;
    endfunction

    initial begin
        logic [7:0] status;
        realtime    committed;
        realtime    first_commit;
        realtime    rise_delay;
        realtime    take_delay;
        realtime    latest_old;
        realtime    earliest_new;
        realtime    slowest_take;
        int         takes_before;
        int         used;
        int         old_origin;
        int         new_origin;
        int         lead_steps;
        int         mixed;
        int         late_old;
        int         early_new;
        int         olds;
        int         news;

        $display("periph_capture_tb: reset, capture disabled");
        #100;
        rst_n = 1'b1;
        #200;
        bus_read_byte(8'h04, status);
        check("STATUS after reset", status, 'h00);
        check("held origin after reset", {roi_held_y, roi_held_x}, 0);
        send_frame(80, 70, 1);
        check("frames begun while disabled", begins, 0);

        $display("periph_capture_tb: full frame with ROI (5, 3) staged only");
        stage_origin(5, 3);
        set_capture(1'b1);
        #200;
        send_frame(80, 70, 2);
        #200;
        check("frame_begin", begins, 1);
        check("frame_complete", completes, 1);
        check_buffer(0, 0, 2);

        $display("periph_capture_tb: full frame, ROI at (5, 3) committed");
        commit_origin(committed);
        bus_read_byte(8'h04, status);
        check("STATUS.ROI_PENDING after the commit", status[7], 1);
        wait_origin_taken();
        check("origin taken", take_origin, {12'd3, 12'd5});
        send_frame(80, 70, 7);
        #200;
        check("frame_begin", begins, 2);
        check("frame_complete", completes, 2);
        check("frame_abort", aborts, 0);
        check("words", words, 1024);
        check("complete after the last word", complete_cycle > last_word_cycle, 1);
        check_buffer(5, 3, 7);

        $display("periph_capture_tb: ROI line cut short");
        set_origin(20, 3);
        #200;
        send_frame(80, 70, 3);
        #200;
        check("frame_begin", begins, 3);
        check("frame_complete", completes, 2);
        check("frame_abort", aborts, 1);

        $display("periph_capture_tb: frame valid falls early");
        set_origin(0, 3);
        #200;
        send_frame(64, 40, 4);
        #200;
        check("frame_begin", begins, 4);
        check("frame_abort", aborts, 2);

        // Leave the origin at (0, 3) so that only the reset brings the next frame to (0, 0)
        $display("periph_capture_tb: reset released in the middle of a frame");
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
        check("events of the frame cut by the reset", begins + completes + aborts, 5 + 2 + 2);
        bus_read_byte(8'h08, status);
        check("ROI_X after reset", status, 'h00);
        check("held origin after reset", {roi_held_y, roi_held_x}, 0);
        set_capture(1'b1);
        send_frame(70, 64, 6);
        #200;
        check("frame_complete of the next frame at (0, 0)", completes, 3);
        check_buffer(0, 0, 6);

        // Sweep the frame start against the commit, from before it to well past the bound
        $display("periph_capture_tb: frame starts around a commit");
        latest_old   = -1000;
        earliest_new = 1000;
        slowest_take = 0;
        mixed        = 0;
        late_old     = 0;
        early_new    = 0;
        olds         = 0;
        news         = 0;
        set_origin(A_X, A_Y);
        old_origin = 1;
        for (int trial = 0; trial < 160; trial++) begin
            new_origin = 3 - old_origin;
            if (new_origin == 1) begin
                stage_origin(A_X, A_Y);
            end else begin
                stage_origin(B_X, B_Y);
            end
            takes_before = takes;
            lead_steps   = $urandom_range(0, 599);
            word_epoch++;
            @(negedge pix_clk);
            fork
                begin
                    repeat (trial % 10) @(negedge pix_clk);
                    send_frame(80, 4, 10 + trial);
                end
                begin
                    repeat (lead_steps) #0.1;
                    commit_origin(committed);
                end
            join
            #200;
            wait_origin_taken();
            rise_delay = frame_rise - committed;
            take_delay = take_time - committed;
            used       = origin_used(10 + trial);
            if (takes != takes_before + 1) begin
                $display("  trial %0d: %0d takes, expected one", trial, takes - takes_before);
                mixed++;
            end
            if (take_delay > slowest_take) begin
                slowest_take = take_delay;
            end
            if (used == old_origin) begin
                olds++;
                if (rise_delay > latest_old) begin
                    latest_old = rise_delay;
                end
                if (rise_delay >= BOUND_CYCLES * PIX_PERIOD) begin
                    late_old++;
                    $display("  trial %0d: old origin at %0.1f ns after the commit", trial, rise_delay);
                end
            end else if (used == new_origin) begin
                news++;
                if (rise_delay < earliest_new) begin
                    earliest_new = rise_delay;
                end
                if (rise_delay <= 0) begin
                    early_new++;
                    $display("  trial %0d: new origin at %0.1f ns, before the commit", trial, rise_delay);
                end
            end else begin
                mixed++;
                $display("  trial %0d: first word %h is neither origin", trial, first_word);
            end
            old_origin = new_origin;
        end
        $display("periph_capture_tb: %0d frames took the old origin, the latest %0.1f ns (%0.2f pix_clk cycles) after the commit",
                 olds, latest_old, latest_old / PIX_PERIOD);
        $display("periph_capture_tb: %0d frames took the new origin, the earliest %0.1f ns (%0.2f pix_clk cycles) after the commit",
                 news, earliest_new, earliest_new / PIX_PERIOD);
        $display("periph_capture_tb: pix_clk took each origin at most %0.1f ns (%0.2f pix_clk cycles) after its commit",
                 slowest_take, slowest_take / PIX_PERIOD);
        check("frames with neither origin, or a lost take", mixed, 0);
        check("frames at or past the bound with the old origin", late_old, 0);
        check("frames before the commit with the new origin", early_new, 0);
        check("both origins seen", olds > 0 && news > 0, 1);

        // Commit inside the window where either origin may be taken, and check the frame is whole
        $display("periph_capture_tb: full frames that start with a commit");
        for (int trial = 0; trial < 3; trial++) begin
            new_origin = 3 - old_origin;
            if (new_origin == 1) begin
                stage_origin(A_X, A_Y);
            end else begin
                stage_origin(B_X, B_Y);
            end
            word_epoch++;
            @(negedge pix_clk);
            fork
                begin
                    repeat (2) @(negedge pix_clk);
                    send_frame(80, 70, 20 + trial);
                end
                begin
                    repeat (trial * 70) #0.1;
                    commit_origin(committed);
                end
            join
            #200;
            used = origin_used(20 + trial);
            $display("  frame %0d starts %0.1f ns after the commit and takes origin %s", trial,
                     frame_rise - committed, used == 1 ? "A" : used == 2 ? "B" : "?");
            check("frame_complete", completes, 4 + trial);
            if (used == 2) begin
                check_buffer(B_X, B_Y, 20 + trial);
            end else begin
                check_buffer(A_X, A_Y, 20 + trial);
            end
            wait_origin_taken();
            old_origin = new_origin;
        end

        $display("periph_capture_tb: commit in the middle of a frame");
        set_origin(A_X, A_Y);
        stage_origin(B_X, B_Y);
        fork
            send_frame(80, 70, 30);
            begin
                #40us;
                commit_origin(committed);
            end
        join
        #200;
        check("frame_complete", completes, 7);
        check("origin taken during the frame", take_origin, {12'(B_Y), 12'(B_X)});
        check_buffer(A_X, A_Y, 30);
        send_frame(80, 70, 31);
        #200;
        check("frame_complete of the next frame", completes, 8);
        check_buffer(B_X, B_Y, 31);

        $display("periph_capture_tb: two commits back to back");
        set_origin(0, 0);
        takes_before = takes;
        bus_write_bytes('{8'h08, 8'h0A, 8'h03, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h03},
                        '{8'(A_X), 8'(A_Y), 8'h10, 8'(B_X), 8'(B_X >> 8), 8'(B_Y), 8'(B_Y >> 8), 8'h10},
                        committed);
        check("held origin while the second waits", {roi_held_y, roi_held_x}, {12'(A_Y), 12'(A_X)});
        bus_read_byte(8'h04, status);
        check("STATUS.ROI_PENDING with two commits", status[7], 1);

        // Start the next frame at the bound after the second commit
        word_epoch++;
        while ($realtime < committed + (BOUND_CYCLES - 1) * PIX_PERIOD) begin
            @(negedge pix_clk);
        end
        send_frame(80, 4, 32);
        #200;
        wait_origin_taken();
        check("takes for two commits", takes - takes_before, 2);
        check("origin taken last", take_origin, {12'(B_Y), 12'(B_X)});
        $display("periph_capture_tb: second commit taken %0.1f ns (%0.2f pix_clk cycles) after it was written",
                 take_time - committed, (take_time - committed) / PIX_PERIOD);
        $display("periph_capture_tb: next frame starts %0.1f ns (%0.2f pix_clk cycles) after the second commit",
                 frame_rise - committed, (frame_rise - committed) / PIX_PERIOD);
        check("origin of that frame is the second", origin_used(32), 2);

        $display("periph_capture_tb: two commits in consecutive cycles");
        stage_origin(A_X, A_Y);
        takes_before = takes;
        bus_write_bytes('{8'h03, 8'h03}, '{8'h10, 8'h10}, committed);
        wait_origin_taken();
        check("takes for a commit in the launch cycle", takes - takes_before, 2);
        check("origin taken last", take_origin, {12'(A_Y), 12'(A_X)});

        $display("periph_capture_tb: commits while pix_clk is stopped");
        set_origin(0, 0);
        takes_before = takes;
        @(negedge pix_clk);
        pix_run = 1'b0;
        stage_origin(B_X, B_Y);
        commit_origin(first_commit);
        #2us;
        bus_read_byte(8'h04, status);
        check("STATUS.ROI_PENDING while pix_clk is stopped", status[7], 1);
        check("takes while pix_clk is stopped", takes - takes_before, 0);
        stage_origin(A_X, A_Y);
        commit_origin(committed);
        #2us;
        bus_read_byte(8'h04, status);
        check("STATUS.ROI_PENDING after a second commit", status[7], 1);
        pix_run = 1'b1;
        wait_origin_taken();
        check("takes after pix_clk restarts", takes - takes_before, 2);
        check("origin taken last", take_origin, {12'(A_Y), 12'(A_X)});
        send_frame(80, 70, 33);
        #200;
        check("frame_complete after the restart", completes, 9);
        check_buffer(A_X, A_Y, 33);

        if (errors == 0) begin
            $display("PASS periph_capture_tb: %0d checks", checks);
        end else begin
            $display("FAIL periph_capture_tb: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #40ms;
        $display("FAIL periph_capture_tb: timeout");
        $finish;
    end

endmodule
