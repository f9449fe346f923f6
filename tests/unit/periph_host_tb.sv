// Host side smoke test

`timescale 1ns / 1ps

module periph_host_tb;

    localparam realtime CLK_HALF = 4.1665;
    localparam realtime SCLK_HALF = 50.0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;

    // SPI pins
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;

    // Register bus
    logic [7:0] bus_addr;
    logic       bus_write;
    logic [7:0] bus_wdata;
    logic       bus_read;
    logic [7:0] bus_rdata;
    logic       cs_n_sync;

    // Engine side, driven here
    logic        busy = 1'b0;
    logic [3:0]  buffer_state = 4'd0;
    logic        frame_abort = 1'b0;
    logic        result_valid = 1'b0;
    logic [5:0]  result_x = 6'd0;
    logic [5:0]  result_y = 6'd0;
    logic [4:0]  result_tmpl = 5'd0;
    logic [15:0] result_q = 16'd0;
    logic [8:0]  result_dx = 9'd0;

    // Outputs under test
    logic        auto_start;
    logic        capture_en;
    logic        prune_en;
    logic        cmd_start;
    logic        tmpl_valid;
    logic [4:0]  range_x_first;
    logic [4:0]  range_x_last;
    logic [4:0]  range_y_first;
    logic [4:0]  range_y_last;
    logic [4:0]  range_t_first;
    logic [4:0]  range_t_last;
    logic [11:0] roi_held_x;
    logic [11:0] roi_held_y;
    logic        roi_request;
    logic        stat_wr;
    logic [4:0]  stat_index;
    logic [17:0] stat_sum;
    logic [25:0] stat_energy;
    logic        tmpl_wr_en;
    logic [2:0]  tmpl_wr_sram;
    logic [8:0]  tmpl_wr_addr;
    logic [2:0]  tmpl_wr_lane;
    logic [7:0]  tmpl_wr_data;
    logic        status_ready;
    logic        status_busy;
    logic        status_match;
    logic        status_error;

    // Answer each origin request after a pixel clock domain's delay, unless held back
    logic roi_answer = 1'b1;
    logic roi_acknowledge = 1'b0;

    always @(roi_request or roi_answer) begin
        if (roi_answer) begin
            roi_acknowledge <= #60 roi_request;
        end
    end

    int errors = 0;
    int checks = 0;

    spi_slave u_spi (
        .clk       (clk),
        .rst_n     (rst_n),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .bus_addr  (bus_addr),
        .bus_write (bus_write),
        .bus_wdata (bus_wdata),
        .bus_read  (bus_read),
        .bus_rdata (bus_rdata),
        .cs_n_sync (cs_n_sync)
    );

    reg_file u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .bus_addr         (bus_addr),
        .bus_write        (bus_write),
        .bus_wdata        (bus_wdata),
        .bus_read         (bus_read),
        .bus_rdata        (bus_rdata),
        .cs_n_sync        (cs_n_sync),
        .auto_start       (auto_start),
        .capture_en       (capture_en),
        .prune_en         (prune_en),
        .cmd_start        (cmd_start),
        .tmpl_valid       (tmpl_valid),
        .range_x_first    (range_x_first),
        .range_x_last     (range_x_last),
        .range_y_first    (range_y_first),
        .range_y_last     (range_y_last),
        .range_t_first    (range_t_first),
        .range_t_last     (range_t_last),
        .roi_held_x       (roi_held_x),
        .roi_held_y       (roi_held_y),
        .roi_request      (roi_request),
        .roi_acknowledge  (roi_acknowledge),
        .stat_wr          (stat_wr),
        .stat_index       (stat_index),
        .stat_sum         (stat_sum),
        .stat_energy      (stat_energy),
        .tmpl_wr_en       (tmpl_wr_en),
        .tmpl_wr_sram     (tmpl_wr_sram),
        .tmpl_wr_addr     (tmpl_wr_addr),
        .tmpl_wr_lane     (tmpl_wr_lane),
        .tmpl_wr_data     (tmpl_wr_data),
        .busy             (busy),
        .buffer_state     (buffer_state),
        .err_no_frame     (1'b0),
        .err_no_templates (1'b0),
        .err_start_busy   (1'b0),
        .err_aborted      (1'b0),
        .frame_skipped    (1'b0),
        .frame_abort      (frame_abort),
        .frames_captured  (8'd0),
        .frames_skipped   (8'd0),
        .result_valid     (result_valid),
        .result_x         (result_x),
        .result_y         (result_y),
        .result_tmpl      (result_tmpl),
        .result_q         (result_q),
        .result_dx        (result_dx),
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
        .status_ready     (status_ready),
        .status_busy      (status_busy),
        .status_match     (status_match),
        .status_error     (status_error)
    );

    task automatic check(input string what, input int got, input int expected);
        checks++;
        if (got != expected) begin
            errors++;
            $display("  FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
        end else begin
            $display("  ok   %s = 0x%0h", what, got);
        end
    endtask

    // Shift one byte, mode 0, and return what the slave sent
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

    task automatic spi_write(input logic [7:0] address, input logic [7:0] data[$]);
        logic [7:0] unused;
        spi_cs_n = 1'b0;
        #(2 * SCLK_HALF);
        spi_byte(8'h02, unused);
        spi_byte(address, unused);
        foreach (data[i]) begin
            spi_byte(data[i], unused);
        end
        #(2 * SCLK_HALF);
        spi_cs_n = 1'b1;
        #(4 * SCLK_HALF);
    endtask

    task automatic spi_read(input logic [7:0] address, input int count, output logic [7:0] data[$]);
        logic [7:0] value;
        data = {};
        spi_cs_n = 1'b0;
        #(2 * SCLK_HALF);
        spi_byte(8'h03, value);
        spi_byte(address, value);
        for (int i = 0; i < count; i++) begin
            spi_byte(8'h00, value);
            data.push_back(value);
        end
        #(2 * SCLK_HALF);
        spi_cs_n = 1'b1;
        #(4 * SCLK_HALF);
    endtask

    task automatic read_check(input string what, input logic [7:0] address, input int expected);
        logic [7:0] data[$];
        spi_read(address, 1, data);
        check(what, int'(data[0]), expected);
    endtask

    // Record template byte writes
    logic [2:0] written_sram[$];
    logic [8:0] written_addr[$];
    logic [2:0] written_lane[$];
    logic [7:0] written_data[$];

    always @(posedge clk) begin
        if (tmpl_wr_en) begin
            written_sram.push_back(tmpl_wr_sram);
            written_addr.push_back(tmpl_wr_addr);
            written_lane.push_back(tmpl_wr_lane);
            written_data.push_back(tmpl_wr_data);
        end
    end

    // Raise a discarded frame in the very cycle the host clears its flag
    logic abort_with_clear = 1'b0;

    always @(negedge clk) begin
        frame_abort <= abort_with_clear && bus_write && (bus_addr == 8'h06);
    end

    initial begin
        logic [7:0]  data[$];
        logic [7:0]  unused;
        logic [27:0] misframed;

        $display("periph_host_tb: reset values");
        #100;
        rst_n = 1'b1;
        #100;
        read_check("CHIP_ID", 8'h00, 'hF5);
        read_check("REVISION", 8'h01, 'h01);
        read_check("CONTROL", 8'h02, 'h04);
        read_check("X_LAST", 8'h0D, 31);
        spi_read(8'h12, 2, data);
        check("MATCH_LEVEL", {data[1], data[0]}, 'h8000);

        $display("periph_host_tb: write and read back");
        spi_write(8'h08, '{8'h34, 8'h02, 8'h21, 8'h01});
        spi_read(8'h08, 4, data);
        check("ROI_X and ROI_Y bytes", {data[3], data[2], data[1], data[0]}, 'h0121_0234);
        check("held origin before the commit", {roi_held_y, roi_held_x}, 0);
        read_check("STATUS before the commit", 8'h04, 'h00);

        $display("periph_host_tb: ROI origin commit");
        spi_write(8'h03, '{8'h10});
        check("held origin", {roi_held_y, roi_held_x}, 'h121_234);
        check("origin requests", roi_request, 1);
        read_check("STATUS.ROI_PENDING after the acknowledge", 8'h04, 'h00);
        roi_answer = 1'b0;
        spi_write(8'h08, '{8'h56});
        spi_write(8'h03, '{8'h10});
        read_check("STATUS.ROI_PENDING with no acknowledge", 8'h04, 'h80);
        spi_write(8'h08, '{8'h78, 8'h03});
        spi_write(8'h03, '{8'h10});
        check("held origin while the first waits", {roi_held_y, roi_held_x}, 'h121_256);
        read_check("STATUS.ROI_PENDING with two commits", 8'h04, 'h80);
        roi_answer = 1'b1;
        #500;
        check("held origin after both", {roi_held_y, roi_held_x}, 'h121_378);
        check("origin requests", roi_request, 1);
        read_check("STATUS.ROI_PENDING cleared", 8'h04, 'h00);
        spi_read(8'h08, 4, data);
        check("ROI_X and ROI_Y read back staged", {data[3], data[2], data[1], data[0]}, 'h0121_0378);
        spi_write(8'h02, '{8'h03});
        check("auto_start, capture_en, prune_en", {auto_start, capture_en, prune_en}, 3'b110);

        $display("periph_host_tb: template bytes");
        spi_write(8'h14, '{8'h6A, 8'h14});
        spi_write(8'h16, '{8'hA1, 8'hA2, 8'hA3});
        check("template writes", written_sram.size(), 3);
        for (int i = 0; i < written_sram.size(); i++) begin
            check("template SRAM", written_sram[i], 1);
            check("template word", written_addr[i], 141);
            check("template byte", written_lane[i], 2 + i);
            check("template data", written_data[i], 'hA1 + i);
        end
        spi_read(8'h14, 2, data);
        check("TMPL_ADDR after burst", {data[1], data[0]}, 'h146D);
        spi_write(8'h17, '{8'h0B});
        spi_read(8'h15, 3, data);
        check("read burst steps past TMPL_DATA", {data[2], data[1], data[0]}, 'h0B_00_14);

        $display("periph_host_tb: template write while busy");
        busy = 1'b1;
        spi_write(8'h16, '{8'hB0});
        busy = 1'b0;
        check("template writes while busy", written_sram.size(), 3);
        read_check("ERROR.WRITE_BUSY", 8'h06, 'h04);
        spi_read(8'h14, 2, data);
        check("TMPL_ADDR steps while busy", {data[1], data[0]}, 'h146E);

        $display("periph_host_tb: range commit");
        spi_write(8'h0C, '{8'd5, 8'd3});
        spi_write(8'h03, '{8'h08});
        read_check("ERROR.BAD_RANGE", 8'h06, 'h84);
        check("range kept", {range_x_first, range_x_last}, {5'd0, 5'd31});
        spi_write(8'h06, '{8'h84});
        read_check("ERROR cleared", 8'h06, 'h00);
        spi_write(8'h0D, '{8'd20});
        spi_write(8'h03, '{8'h08});
        check("range committed", {range_x_first, range_x_last}, {5'd5, 5'd20});

        $display("periph_host_tb: a new event wins over its clear");
        abort_with_clear = 1'b1;
        spi_write(8'h06, '{8'h10});
        abort_with_clear = 1'b0;
        read_check("ERROR.DISCARDED kept", 8'h06, 'h10);
        read_check("FRAMES_DISCARDED", 8'h32, 1);

        $display("periph_host_tb: result held through a transfer");
        spi_cs_n = 1'b0;
        #(2 * SCLK_HALF);
        spi_byte(8'h03, unused);
        spi_byte(8'h20, unused);
        @(negedge clk);
        result_x     = 6'd17;
        result_y     = 6'd9;
        result_tmpl  = 5'd21;
        result_q     = 16'h9000;
        result_dx    = -9'sd100;
        result_valid = 1'b1;
        @(negedge clk);
        result_valid = 1'b0;
        spi_byte(8'h00, data[0]);
        check("RES_X inside the transfer", data[0], 0);
        #(2 * SCLK_HALF);
        spi_cs_n = 1'b1;
        #(4 * SCLK_HALF);
        check("st_ready source", status_ready, 1);
        check("st_match source", status_match, 1);
        spi_read(8'h20, 14, data);
        check("RES_X", data[0], 17);
        check("RES_Y", data[1], 9);
        check("RES_TEMPLATE", data[2], 21);
        check("RES_SCORE", {data[4], data[3]}, 'h9000);
        check("RES_DX", {data[6], data[5]}, 'hFF9C);
        check("RES_FLAGS.MATCH", data[11], 'h40);
        check("RES_COUNT", data[13], 1);
        read_check("STATUS after RES_X read", 8'h04, 'h40);

        $display("periph_host_tb: reset in the middle of a write");
        misframed = {8'h02, 8'h08, 8'h55, 4'h0};
        spi_cs_n = 1'b0;
        #(2 * SCLK_HALF);
        spi_byte(8'h02, unused);
        spi_byte(8'h02, unused);
        for (int i = 7; i >= 4; i--) begin
            spi_mosi = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        // Finish the byte with bits that, to a slave armed at the release, open a write of 0x55 to ROI_X
        for (int i = 27; i >= 0; i--) begin
            spi_mosi = misframed[i];
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(2 * SCLK_HALF);
        spi_cs_n = 1'b1;
        #(4 * SCLK_HALF);
        read_check("CONTROL after reset", 8'h02, 'h04);
        read_check("ROI_X after reset", 8'h08, 'h00);
        check("held origin after reset", {roi_held_y, roi_held_x}, 0);
        spi_write(8'h08, '{8'h66});
        read_check("ROI_X, first write after reset", 8'h08, 'h66);

        if (errors == 0) begin
            $display("PASS periph_host_tb: %0d checks", checks);
        end else begin
            $display("FAIL periph_host_tb: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL periph_host_tb: timeout");
        $finish;
    end

endmodule
