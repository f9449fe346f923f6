// Search engine unit testbench

module search_engine_tb #(
    parameter int LANES = 16
);

    localparam int RECORD_WORDS = 10 + 3 * LANES;
    localparam int TIMEOUT      = 400_000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;

    logic        tmpl_rd_en;
    logic [11:0] tmpl_rd_addr;
    logic [63:0] tmpl_rd_data;
    logic        roi_rd_en;
    logic [8:0]  roi_rd_addr;
    logic [63:0] roi_rd_data;
    logic        search_buffer;
    logic        fill_buffer;
    logic        cmd_start = 1'b0;
    logic        auto_start = 1'b0;
    logic        prune_en = 1'b0;
    logic        tmpl_valid = 1'b0;
    logic [4:0]  range_x_first = 5'd0;
    logic [4:0]  range_x_last = 5'd31;
    logic [4:0]  range_y_first = 5'd0;
    logic [4:0]  range_y_last = 5'd31;
    logic [4:0]  range_t_first = 5'd0;
    logic [4:0]  range_t_last = 5'd31;
    logic        bist_active = 1'b0;
    logic        stat_wr = 1'b0;
    logic [4:0]  stat_index = 5'd0;
    logic [17:0] stat_sum = 18'd0;
    logic [25:0] stat_energy = 26'd0;
    logic        frame_begin = 1'b0;
    logic        frame_complete = 1'b0;
    logic        frame_abort = 1'b0;
    logic        busy;
    logic [3:0]  buffer_state;
    logic        err_no_frame;
    logic        err_no_templates;
    logic        err_start_busy;
    logic        err_aborted;
    logic        frame_skipped;
    logic [7:0]  frames_captured;
    logic [7:0]  frames_skipped;
    logic        result_valid;
    logic [5:0]  result_x;
    logic [5:0]  result_y;
    logic [4:0]  result_tmpl;
    logic [15:0] result_q;
    logic [8:0]  result_dx;
    logic [8:0]  result_dy;
    logic [8:0]  result_da;
    logic [5:0]  result_flags;
    logic [7:0]  result_frame;
    logic [15:0] result_passes;
    logic [23:0] result_cycles;

    search_engine #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .tmpl_rd_en       (tmpl_rd_en),
        .tmpl_rd_addr     (tmpl_rd_addr),
        .tmpl_rd_data     (tmpl_rd_data),
        .roi_rd_en        (roi_rd_en),
        .roi_rd_addr      (roi_rd_addr),
        .roi_rd_data      (roi_rd_data),
        .search_buffer    (search_buffer),
        .fill_buffer      (fill_buffer),
        .cmd_start        (cmd_start),
        .auto_start       (auto_start),
        .prune_en         (prune_en),
        .tmpl_valid       (tmpl_valid),
        .range_x_first    (range_x_first),
        .range_x_last     (range_x_last),
        .range_y_first    (range_y_first),
        .range_y_last     (range_y_last),
        .range_t_first    (range_t_first),
        .range_t_last     (range_t_last),
        .bist_active      (bist_active),
        .stat_wr          (stat_wr),
        .stat_index       (stat_index),
        .stat_sum         (stat_sum),
        .stat_energy      (stat_energy),
        .frame_begin      (frame_begin),
        .frame_complete   (frame_complete),
        .frame_abort      (frame_abort),
        .busy             (busy),
        .buffer_state     (buffer_state),
        .err_no_frame     (err_no_frame),
        .err_no_templates (err_no_templates),
        .err_start_busy   (err_start_busy),
        .err_aborted      (err_aborted),
        .frame_skipped    (frame_skipped),
        .frames_captured  (frames_captured),
        .frames_skipped   (frames_skipped),
        .result_valid     (result_valid),
        .result_x         (result_x),
        .result_y         (result_y),
        .result_tmpl      (result_tmpl),
        .result_q         (result_q),
        .result_dx        (result_dx),
        .result_dy        (result_dy),
        .result_da        (result_da),
        .result_flags     (result_flags),
        .result_frame     (result_frame),
        .result_passes    (result_passes),
        .result_cycles    (result_cycles)
    );

    always #5 clk = !clk;

    // ------------------------------------------------------------------
    // Memories with a three-cycle read
    // ------------------------------------------------------------------

    logic [63:0] tmpl_mem [4096];
    logic [63:0] roi_mem  [2][512];
    logic [63:0] roi_image [512];
    logic [63:0] stats_mem [32];
    logic [63:0] tmpl_stage [2];
    logic [63:0] roi_stage  [2];

    // Data is only valid in its cycle, so hide it at other times
    always_ff @(posedge clk) begin
        tmpl_stage[0] <= tmpl_rd_en ? tmpl_mem[tmpl_rd_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
        tmpl_stage[1] <= tmpl_stage[0];
        tmpl_rd_data  <= tmpl_stage[1];
        roi_stage[0]  <= roi_rd_en ? roi_mem[search_buffer][roi_rd_addr] : 64'hBAD0_BAD0_BAD0_BAD0;
        roi_stage[1]  <= roi_stage[0];
        roi_rd_data   <= roi_stage[1];
    end

    // ------------------------------------------------------------------
    // Expected boundaries
    // ------------------------------------------------------------------

    logic [31:0] config_mem [32];
    logic [31:0] expect_mem [65536];
    string       directory;
    string       test_name;
    int          errors;
    int          checks;
    int          boundary_count;
    int          record_count;
    bit          ncc_mode;
    longint      cycle;
    longint      last_boundary;
    longint      pass_min;
    longint      pass_max;
    int          early_passes;
    int          full_passes;
    int          prune_latency_max;
    int          pruned_lanes;
    bit          checking;
    bit          verbose;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Take the result set in the cycle of result_valid, as the register file does
    logic [5:0]  got_x;
    logic [5:0]  got_y;
    logic [4:0]  got_tmpl;
    logic [15:0] got_q;
    logic [8:0]  got_dx;
    logic [8:0]  got_dy;
    logic [8:0]  got_da;
    logic [5:0]  got_flags;
    logic [7:0]  got_frame;
    logic [15:0] got_passes;
    logic [23:0] got_cycles;
    int          results = 0;

    always @(posedge clk) begin
        if (result_valid) begin
            got_x      <= result_x;
            got_y      <= result_y;
            got_tmpl   <= result_tmpl;
            got_q      <= result_q;
            got_dx     <= result_dx;
            got_dy     <= result_dy;
            got_da     <= result_da;
            got_flags  <= result_flags;
            got_frame  <= result_frame;
            got_passes <= result_passes;
            got_cycles <= result_cycles;
            results    <= results + 1;
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input longint got, input longint want);
        checks++;
        if (got != want) begin
            fail($sformatf("%s is %0d, expected %0d", what, got, want));
        end
    endtask

    // Check every boundary against its record
    always @(posedge clk) begin
        if (rst_n && checking && dut.boundary) begin
            automatic int base = boundary_count * RECORD_WORDS;
            automatic logic [LANES-1:0] want_live = expect_mem[base + 6][LANES-1:0];
            expect_equal($sformatf("boundary %0d ready", boundary_count), dut.ready, 1);
            if (boundary_count >= record_count) begin
                fail($sformatf("boundary %0d beyond the %0d expected", boundary_count, record_count));
            end else begin
                expect_equal($sformatf("boundary %0d snap_present", boundary_count), dut.snap_present, expect_mem[base]);
                expect_equal($sformatf("boundary %0d next_present", boundary_count), dut.next_present, expect_mem[base + 7]);
                if (expect_mem[base + 7] != 0) begin
                    expect_equal($sformatf("boundary %0d next_tmpl", boundary_count), dut.next_tmpl, expect_mem[base + 8]);
                    expect_equal($sformatf("boundary %0d next_prunable", boundary_count), dut.next_prunable, expect_mem[base + 9]);
                end
                if (expect_mem[base] != 0) begin
                    expect_equal($sformatf("boundary %0d snap_tmpl", boundary_count), dut.snap_tmpl, expect_mem[base + 1]);
                    expect_equal($sformatf("boundary %0d snap_x0", boundary_count), dut.snap_x0, expect_mem[base + 2]);
                    expect_equal($sformatf("boundary %0d snap_y", boundary_count), dut.snap_y, expect_mem[base + 3]);
                    expect_equal($sformatf("boundary %0d snap_refine", boundary_count), dut.snap_refine, expect_mem[base + 4]);
                    expect_equal($sformatf("boundary %0d snap_first", boundary_count), dut.snap_first, expect_mem[base + 5]);
                    if (ncc_mode) begin
                        expect_equal($sformatf("boundary %0d snap_live outside range", boundary_count),
                                     dut.snap_live & ~want_live, 0);
                    end else begin
                        expect_equal($sformatf("boundary %0d snap_live", boundary_count), dut.snap_live, want_live);
                    end
                    for (int k = 0; k < LANES; k++) begin
                        if (dut.snap_live[k] && want_live[k]) begin
                            expect_equal($sformatf("boundary %0d lane %0d C", boundary_count, k),
                                         dut.snap_acc[k*26 +: 26], expect_mem[base + 10 + k]);
                        end
                        if (expect_mem[base + 5] != 0 && want_live[k]) begin
                            expect_equal($sformatf("boundary %0d lane %0d window sum", boundary_count, k),
                                         dut.stats_sum[k*18 +: 18], expect_mem[base + 10 + LANES + k]);
                            expect_equal($sformatf("boundary %0d lane %0d window energy", boundary_count, k),
                                         dut.stats_energy[k*26 +: 26], expect_mem[base + 10 + 2 * LANES + k]);
                        end
                    end
                    if (!dut.snap_refine && last_boundary >= 0) begin
                        automatic longint length = cycle - last_boundary;
                        if (length < pass_min) pass_min = length;
                        if (length > pass_max) pass_max = length;
                        if (length < 1024) early_passes++;
                        if (length == 1024) full_passes++;
                    end
                end
            end
            if (verbose) begin
                $display("boundary %0d at cycle %0d: present %0d tmpl %0d x0 %0d y %0d live %h refine %0d",
                         boundary_count, cycle, dut.snap_present, dut.snap_tmpl, dut.snap_x0, dut.snap_y,
                         dut.snap_live, dut.snap_refine);
            end
            last_boundary  <= cycle;
            boundary_count <= boundary_count + 1;
        end
    end

    // ------------------------------------------------------------------
    // Prune timing and clock gating
    // ------------------------------------------------------------------

    longint row_end_cycle;

    always @(posedge clk) begin
        if (dut.u_tmpl.pixel_row_end) begin
            row_end_cycle <= cycle;
        end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_watch
        logic        was_pruned = 1'b0;
        logic [25:0] frozen;
        int          frozen_age = 0;

        always @(posedge clk) begin
            was_pruned <= dut.g_lane[k].u_lane.pruned;
            if (dut.g_lane[k].u_lane.pruned && !was_pruned) begin
                automatic int latency = int'(cycle - row_end_cycle);
                pruned_lanes++;
                if (latency > prune_latency_max) prune_latency_max = latency;
                if (latency > 6) fail($sformatf("lane %0d pruned %0d cycles after its row's last pixel", k, latency));
                if (dut.g_lane[k].u_lane.mul_run) fail($sformatf("lane %0d clock still enabled when pruned", k));
                frozen_age <= 1;
            end else if (dut.g_lane[k].u_lane.pruned) begin
                frozen_age <= frozen_age + 1;
                if (frozen_age == 2) frozen <= dut.g_lane[k].u_lane.acc;
                if (frozen_age > 2 && dut.g_lane[k].u_lane.acc != frozen) begin
                    fail($sformatf("lane %0d accumulator moved after pruning", k));
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Host actions
    // ------------------------------------------------------------------

    task automatic step(input int cycles = 1);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic write_stats();
        for (int t = 0; t < 32; t++) begin
            stat_wr     = 1'b1;
            stat_index  = 5'(t);
            stat_sum    = stats_mem[t][43:26];
            stat_energy = stats_mem[t][25:0];
            step();
        end
        stat_wr = 1'b0;
    endtask

    task automatic pulse_start();
        cmd_start = 1'b1;
        step();
        cmd_start = 1'b0;
    endtask

    task automatic begin_frame();
        frame_begin = 1'b1;
        step();
        frame_begin = 1'b0;
        step();
    endtask

    // Capture writes the buffer it was given at the frame start
    task automatic complete_frame(input int marker);
        for (int w = 0; w < 512; w++) begin
            roi_mem[fill_buffer][w] = roi_image[w] ^ (marker == 0 ? 64'd0 : {56'd0, 8'(marker)});
        end
        frame_complete = 1'b1;
        step();
        frame_complete = 1'b0;
    endtask

    task automatic wait_result(output bit seen);
        seen = 1'b0;
        for (int n = 0; n < TIMEOUT; n++) begin
            step();
            if (result_valid) begin
                seen = 1'b1;
                break;
            end
        end
        if (!seen) fail("no result");
    endtask

    task automatic expect_state(input string what, input logic [1:0] buffer0, input logic [1:0] buffer1);
        expect_equal({what, ": buffer 0"}, buffer_state[1:0], buffer0);
        expect_equal({what, ": buffer 1"}, buffer_state[3:2], buffer1);
    endtask

    task automatic reset_engine();
        rst_n = 1'b0;
        step(4);
        rst_n = 1'b1;
        step(2);
    endtask

    // ------------------------------------------------------------------
    // Search runs
    // ------------------------------------------------------------------

    task automatic run_search();
        bit seen;
        range_x_first = 5'(config_mem[0]);
        range_x_last  = 5'(config_mem[1]);
        range_y_first = 5'(config_mem[2]);
        range_y_last  = 5'(config_mem[3]);
        range_t_first = 5'(config_mem[4]);
        range_t_last  = 5'(config_mem[5]);
        prune_en      = config_mem[6][0];
        tmpl_valid    = 1'b1;
        $display("search: x %0d..%0d y %0d..%0d t %0d..%0d prune %0d",
                 range_x_first, range_x_last, range_y_first, range_y_last, range_t_first, range_t_last, prune_en);

        begin_frame();
        complete_frame(0);
        expect_equal("frames captured", frames_captured, 1);
        checking = 1'b1;
        pulse_start();
        expect_equal("busy after start", busy, 1);
        wait_result(seen);
        step();
        checking = 1'b0;

        $display("search: %0d boundaries of %0d, result x %0d y %0d t %0d q %0d",
                 boundary_count, record_count, got_x, got_y, got_tmpl, got_q);
        expect_equal("boundaries", boundary_count, record_count);
        expect_equal("result passes", got_passes, config_mem[9]);
        expect_equal("result x", got_x, config_mem[11]);
        expect_equal("result y", got_y, config_mem[12]);
        expect_equal("result template", got_tmpl, config_mem[13]);
        if (ncc_mode) begin
            expect_equal("result q", got_q, config_mem[14]);
            expect_equal("result dx", got_dx, config_mem[15]);
            expect_equal("result dy", got_dy, config_mem[16]);
            expect_equal("result da", got_da, config_mem[17]);
            expect_equal("result flags", got_flags, config_mem[18]);
        end else begin
            expect_equal("result dx", got_dx, 9'(config_mem[11]) - 9'd3);
            expect_equal("result dy", got_dy, 9'd100 - 9'(config_mem[12]));
            expect_equal("result da", got_da, 9'(config_mem[13]) ^ 9'(config_mem[4]) ^ 9'(config_mem[5]));
            expect_equal("result flags", got_flags, 6'(config_mem[11]) ^ 6'(config_mem[12]));
        end
        expect_equal("result frame", got_frame, 1);
        expect_equal("busy after result", busy, 0);
        expect_state("after search", 2'd0, 2'd0);

        $display("search: %0d coarse passes in %0d cycles, %0d.%02d cycles a pass",
                 got_passes, got_cycles, got_cycles / got_passes,
                 (got_cycles * 100 / got_passes) % 100);
        if (pass_max > 0) begin
            $display("search: pass boundaries %0d to %0d cycles apart, %0d at 1024, %0d early",
                     pass_min, pass_max, full_passes, early_passes);
        end
        if (pruned_lanes > 0) begin
            $display("search: %0d lanes pruned, latest %0d cycles after the row's last pixel",
                     pruned_lanes, prune_latency_max);
        end
        if (!config_mem[6][0] && config_mem[7] < 1000 && !ncc_mode && got_cycles > 24'(1056 * int'(got_passes))) begin
            fail("mean pass length above 1056 cycles");
        end
    endtask

    // ------------------------------------------------------------------
    // Buffer rules
    // ------------------------------------------------------------------

    task automatic run_buffers();
        bit seen;
        int results_before;
        range_x_first = 5'(config_mem[0]);
        range_x_last  = 5'(config_mem[1]);
        range_y_first = 5'(config_mem[2]);
        range_y_last  = 5'(config_mem[3]);
        range_t_first = 5'(config_mem[4]);
        range_t_last  = 5'(config_mem[5]);

        $display("buffers: start with no templates and no frame");
        pulse_start();
        expect_equal("no templates flagged", err_no_templates, 1);
        expect_equal("no frame flagged", err_no_frame, 1);
        expect_equal("busy flagged", err_start_busy, 0);
        expect_equal("busy", busy, 0);

        $display("buffers: start with no frame");
        tmpl_valid = 1'b1;
        pulse_start();
        expect_equal("no templates flagged", err_no_templates, 0);
        expect_equal("no frame flagged", err_no_frame, 1);

        $display("buffers: two frames, the older one skipped");
        frame_begin = 1'b1;
        step();
        frame_begin = 1'b0;
        expect_state("first frame begins", 2'd1, 2'd0);
        step();
        expect_equal("fill buffer", fill_buffer, 0);
        complete_frame(1);
        expect_state("first frame complete", 2'd2, 2'd0);
        begin_frame();
        expect_state("second frame begins", 2'd2, 2'd1);
        complete_frame(2);
        expect_equal("skip event", frame_skipped, 1);
        expect_state("second frame complete", 2'd0, 2'd2);
        expect_equal("frames captured", frames_captured, 2);
        expect_equal("frames skipped", frames_skipped, 1);

        $display("buffers: start takes the newest frame");
        pulse_start();
        expect_state("search started", 2'd0, 2'd3);
        expect_equal("search buffer", search_buffer, 1);
        expect_equal("busy", busy, 1);
        pulse_start();
        expect_equal("start while busy flagged", err_start_busy, 1);

        $display("buffers: frames during the search");
        begin_frame();
        expect_state("third frame begins", 2'd1, 2'd3);
        complete_frame(3);
        expect_state("third frame complete", 2'd2, 2'd3);
        frame_begin = 1'b1;
        step();
        frame_begin = 1'b0;
        expect_equal("overwrite skip event", frame_skipped, 1);
        expect_equal("frames skipped", frames_skipped, 2);
        expect_state("fourth frame overwrites", 2'd1, 2'd3);
        frame_abort = 1'b1;
        step();
        frame_abort = 1'b0;
        expect_state("fourth frame discarded", 2'd0, 2'd3);
        begin_frame();
        complete_frame(4);
        expect_state("fifth frame complete", 2'd2, 2'd3);
        expect_equal("frames captured", frames_captured, 4);

        wait_result(seen);
        step();
        expect_equal("first result frame", got_frame, 2);
        expect_state("first search done", 2'd2, 2'd0);
        expect_equal("busy", busy, 0);

        $display("buffers: automatic start, then a self-test abort");
        auto_start = 1'b1;
        step();
        auto_start = 1'b0;
        expect_state("automatic start", 2'd3, 2'd0);
        step(1500);
        expect_equal("busy results_before abort", busy, 1);
        results_before = results;
        bist_active = 1'b1;
        step();
        expect_equal("abort flagged", err_aborted, 1);
        expect_equal("busy after abort", busy, 0);
        expect_state("during self-test", 2'd0, 2'd0);
        pulse_start();
        expect_equal("start during self-test flagged", err_start_busy, 1);
        step(20);
        expect_equal("no result after abort", results, results_before);
        bist_active = 1'b0;
        step(3);

        $display("buffers: frame complete and start in one cycle");
        begin_frame();
        complete_frame(5);
        begin_frame();
        expect_state("sixth frame begins", 2'd2, 2'd1);
        for (int w = 0; w < 512; w++) begin
            roi_mem[fill_buffer][w] = roi_image[w];
        end
        frame_complete = 1'b1;
        cmd_start      = 1'b1;
        step();
        frame_complete = 1'b0;
        cmd_start      = 1'b0;
        expect_state("new frame searched", 2'd0, 2'd3);
        expect_equal("skip of the older frame", frame_skipped, 1);
        wait_result(seen);
        step();
        expect_equal("second result frame", got_frame, 6);
        expect_equal("frames captured", frames_captured, 6);
        expect_equal("frames skipped", frames_skipped, 3);

        $display("buffers: reset in the middle of a search");
        begin_frame();
        complete_frame(0);
        pulse_start();
        step(2000);
        expect_equal("busy results_before reset", busy, 1);
        rst_n = 1'b0;
        step(3);
        rst_n = 1'b1;
        cmd_start = 1'b1;
        step();
        cmd_start = 1'b0;
        expect_equal("busy after reset", busy, 0);
        expect_equal("start right after reset refused", err_no_frame, 1);
        expect_state("after reset", 2'd0, 2'd0);
        expect_equal("frames captured after reset", frames_captured, 0);
        expect_equal("frames skipped after reset", frames_skipped, 0);
        expect_equal("result passes after reset", result_passes, 0);

        $display("buffers: a search after the reset");
        write_stats();
        begin_frame();
        complete_frame(0);
        pulse_start();
        wait_result(seen);
        step();
        expect_equal("result frame after reset", got_frame, 1);
        expect_equal("result x after reset", got_x, config_mem[11]);
        expect_equal("result y after reset", got_y, config_mem[12]);
        expect_equal("result template after reset", got_tmpl, config_mem[13]);
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        errors            = 0;
        checks            = 0;
        boundary_count    = 0;
        cycle             = 0;
        last_boundary     = -1;
        pass_min          = 1 << 30;
        pass_max          = 0;
        early_passes      = 0;
        full_passes       = 0;
        prune_latency_max = 0;
        pruned_lanes      = 0;
        checking          = 1'b0;
        verbose           = $test$plusargs("verbose");
        row_end_cycle     = 0;

        if (!$value$plusargs("dir=%s", directory)) begin
            $display("FAIL: no +dir given");
            $finish;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "search";
        end
        $readmemh({directory, "/config.hex"}, config_mem);
        $readmemh({directory, "/tmpl.hex"}, tmpl_mem);
        $readmemh({directory, "/roi.hex"}, roi_image);
        $readmemh({directory, "/stats.hex"}, stats_mem);
        $readmemh({directory, "/expect.hex"}, expect_mem);
        record_count = int'(config_mem[10]);
        ncc_mode     = config_mem[8][0];
        $display("test %s from %s, %0d boundaries expected", test_name, directory, record_count);

        step(2);
        rst_n = 1'b1;
        step(2);
        write_stats();

        if (test_name == "buffers") begin
            run_buffers();
        end else begin
            run_search();
        end

        $display("%s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(64'd40_000_000);
        $display("FAIL: timeout");
        $finish;
    end

endmodule
