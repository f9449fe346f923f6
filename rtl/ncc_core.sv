// NCC core

module ncc_core #(
    parameter int LANES = 16
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    // Scan inputs stay open until the chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0] scan_out,

    // Pixel port
    input  logic       pix_clk,
    input  logic [7:0] pix_data,
    input  logic       pix_lval,
    input  logic       pix_fval,

    // SPI
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,

    // JTAG
    input  logic       jtag_tck,
    input  logic       jtag_tms,
    input  logic       jtag_tdi,
    input  logic       jtag_trst_n,
    output logic       jtag_tdo,

    // Status
    output logic       st_ready,
    output logic       st_busy,
    output logic       st_match,
    output logic       st_error
);

    localparam int SRAMS = 10;

    // Resets
    logic        rst_core_n;
    logic        rst_pix_n;

    // Register bus
    logic [7:0]  bus_addr;
    logic        bus_write;
    logic [7:0]  bus_wdata;
    logic        bus_read;
    logic [7:0]  bus_rdata;
    logic        cs_n_sync;

    // Host control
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
    logic        roi_acknowledge;
    logic        stat_wr;
    logic [4:0]  stat_index;
    logic [17:0] stat_sum;
    logic [25:0] stat_energy;
    logic        tmpl_wr_en;
    logic [2:0]  tmpl_wr_sram;
    logic [8:0]  tmpl_wr_addr;
    logic [2:0]  tmpl_wr_lane;
    logic [7:0]  tmpl_wr_data;

    // Engine state and results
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

    // Engine memory ports
    logic        tmpl_rd_en;
    logic [11:0] tmpl_rd_addr;
    logic [63:0] tmpl_rd_data;
    logic        roi_rd_en;
    logic [8:0]  roi_rd_addr;
    logic [63:0] roi_rd_data;
    logic        search_buffer;
    logic        fill_buffer;

    // Capture
    logic        word_wr_en;
    logic [8:0]  word_wr_addr;
    logic [63:0] word_wr_data;
    logic        frame_begin;
    logic        frame_complete;
    logic        frame_abort;

    // Self-test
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
    logic        bist_running_next;
    logic        bist_done;
    logic        bist_fail;
    logic [89:0] bist_fail_address;

    // SRAM requests, index 0 u_roi0, 1 u_roi1, 2 to 9 u_tmpl0 to u_tmpl7
    logic [SRAMS-1:0] sram_men;
    logic [SRAMS-1:0] sram_wen;
    logic [SRAMS-1:0] sram_ren;
    logic [8:0]       sram_addr [SRAMS];
    logic [63:0]      sram_din [SRAMS];
    logic [63:0]      sram_bit_mask [SRAMS];
    logic [63:0]      sram_rdata [SRAMS];
    logic [SRAMS-1:0] sram_fail;
    logic [8:0]       sram_fail_address [SRAMS];
    logic             functional_enable;
    logic [63:0]      tmpl_byte_mask;
    logic [7:0]       tmpl_hit_d1;
    logic [7:0]       tmpl_hit_d2;
    logic [63:0]      tmpl_rd_next;
    logic [3:0]       roi_select_d1;
    logic [3:0]       roi_select_d2;

    // Status pin sources
    logic        status_ready;
    logic        status_busy;
    logic        status_match;
    logic        status_error;
    logic        test_enable;

    // Tie the scan outputs low until stitching
    assign scan_out    = 8'd0;
    assign test_enable = test_mode && scan_en;

    // Reset synchronizers
    reset_sync u_clk_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    reset_sync u_pix_reset_sync (
        .clk        (pix_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_pix_n)
    );

    // Host interface
    spi_slave u_spi (
        .clk       (clk),
        .rst_n     (rst_core_n),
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
        .rst_n            (rst_core_n),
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
        .err_no_frame     (err_no_frame),
        .err_no_templates (err_no_templates),
        .err_start_busy   (err_start_busy),
        .err_aborted      (err_aborted),
        .frame_skipped    (frame_skipped),
        .frame_abort      (frame_abort),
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
        .result_cycles    (result_cycles),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_sram_fail   (sram_fail),
        .status_ready     (status_ready),
        .status_busy      (status_busy),
        .status_match     (status_match),
        .status_error     (status_error)
    );

    // Status pins
    status_hold u_ready_hold (.clk(clk), .rst_n(rst_core_n), .source(status_ready), .pin(st_ready));
    status_hold u_busy_hold  (.clk(clk), .rst_n(rst_core_n), .source(status_busy),  .pin(st_busy));
    status_hold u_match_hold (.clk(clk), .rst_n(rst_core_n), .source(status_match), .pin(st_match));
    status_hold u_error_hold (.clk(clk), .rst_n(rst_core_n), .source(status_error), .pin(st_error));

    // Pixel capture
    pix_capture u_capture (
        .pix_clk        (pix_clk),
        .pix_rst_n      (rst_pix_n),
        .pix_data       (pix_data),
        .pix_lval       (pix_lval),
        .pix_fval       (pix_fval),
        .clk            (clk),
        .rst_n          (rst_core_n),
        .capture_en     (capture_en),
        .roi_held_x     (roi_held_x),
        .roi_held_y     (roi_held_y),
        .roi_request    (roi_request),
        .roi_acknowledge (roi_acknowledge),
        .bist_running   (bist_running),
        .bist_running_next (bist_running_next),
        .word_wr_en     (word_wr_en),
        .word_wr_addr   (word_wr_addr),
        .word_wr_data   (word_wr_data),
        .frame_begin    (frame_begin),
        .frame_complete (frame_complete),
        .frame_abort    (frame_abort)
    );

    // Search engine
    search_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (test_enable),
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
        .bist_active      (bist_running),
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

    // Memory self-test
    jtag_tap u_tap (
        .jtag_tck          (jtag_tck),
        .jtag_trst_n       (jtag_trst_n),
        .test_mode         (test_mode),
        .jtag_tms          (jtag_tms),
        .jtag_tdi          (jtag_tdi),
        .jtag_tdo          (jtag_tdo),
        .bist_request      (bist_request),
        .bist_acknowledge  (bist_acknowledge),
        .bist_done         (bist_done),
        .bist_running      (bist_running),
        .bist_fail         (bist_fail),
        .bist_sram_fail    (sram_fail),
        .bist_fail_address (bist_fail_address)
    );

    mbist_ctrl u_mbist (
        .clk              (clk),
        .rst_n            (rst_core_n),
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
        .bist_running_next (bist_running_next),
        .bist_done        (bist_done)
    );

    assign bist_fail = |sram_fail;

    for (genvar i = 0; i < SRAMS; i++) begin : g_fail_address
        assign bist_fail_address[9*i +: 9] = sram_fail_address[i];
    end

    // Block functional requests from a self-test request to two cycles after A_BIST_EN falls
    assign functional_enable = !bist_running;

    // ROI requests: capture writes the fill buffer and the engine reads the searching buffer
    for (genvar i = 0; i < 2; i++) begin : g_roi_request
        logic capture_select;
        logic engine_select;

        assign capture_select   = word_wr_en && (fill_buffer == i[0]);
        assign engine_select    = roi_rd_en && (search_buffer == i[0]);
        assign sram_men[i]      = functional_enable && (capture_select || engine_select);
        assign sram_wen[i]      = capture_select;
        assign sram_ren[i]      = !capture_select;
        assign sram_addr[i]     = capture_select ? word_wr_addr : roi_rd_addr;
        assign sram_din[i]      = word_wr_data;
        assign sram_bit_mask[i] = {64{1'b1}};
    end

    // Template requests. A host byte write passes the busy check at least a cycle before the
    // engine's first read of a search, so the two never meet, and the write would win if they did.
    for (genvar b = 0; b < 8; b++) begin : g_byte_mask
        assign tmpl_byte_mask[8*b +: 8] = {8{tmpl_wr_lane == b[2:0]}};
    end

    for (genvar k = 0; k < 8; k++) begin : g_tmpl_request
        logic host_select;
        logic engine_select;

        assign host_select          = tmpl_wr_en && (tmpl_wr_sram == k[2:0]);
        assign engine_select        = tmpl_rd_en && (tmpl_rd_addr[11:9] == k[2:0]);
        assign sram_men[k + 2]      = functional_enable && (host_select || engine_select);
        assign sram_wen[k + 2]      = host_select;
        assign sram_ren[k + 2]      = !host_select;
        assign sram_addr[k + 2]     = host_select ? tmpl_wr_addr : tmpl_rd_addr[8:0];
        assign sram_din[k + 2]      = {8{tmpl_wr_data}};
        assign sram_bit_mask[k + 2] = tmpl_byte_mask;
    end

    // Select the read data two cycles after the request and register it, three cycles in all.
    // The template select is one-hot and ANDed into each SRAM's data before an OR tree, so
    // that no single select register fans out across the eight template SRAMs in the strips.
    always_comb begin
        tmpl_rd_next = '0;
        for (int k = 0; k < 8; k++) begin
            tmpl_rd_next |= sram_rdata[k + 2] & {64{tmpl_hit_d2[k]}};
        end
    end

    always_ff @(posedge clk) begin
        tmpl_hit_d1   <= 8'd1 << tmpl_rd_addr[11:9];
        tmpl_hit_d2   <= tmpl_hit_d1;
        roi_select_d1 <= {3'd0, search_buffer};
        roi_select_d2 <= roi_select_d1;
        tmpl_rd_data  <= tmpl_rd_next;
        roi_rd_data   <= sram_rdata[roi_select_d2];
    end

    // SRAM collars
    sram_collar u_roi0 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[0]),
        .wen          (sram_wen[0]),
        .ren          (sram_ren[0]),
        .addr         (sram_addr[0]),
        .din          (sram_din[0]),
        .bit_mask     (sram_bit_mask[0]),
        .rdata        (sram_rdata[0]),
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
        .fail         (sram_fail[0]),
        .fail_address (sram_fail_address[0])
    );

    sram_collar u_roi1 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[1]),
        .wen          (sram_wen[1]),
        .ren          (sram_ren[1]),
        .addr         (sram_addr[1]),
        .din          (sram_din[1]),
        .bit_mask     (sram_bit_mask[1]),
        .rdata        (sram_rdata[1]),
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
        .fail         (sram_fail[1]),
        .fail_address (sram_fail_address[1])
    );

    sram_collar u_tmpl0 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[2]),
        .wen          (sram_wen[2]),
        .ren          (sram_ren[2]),
        .addr         (sram_addr[2]),
        .din          (sram_din[2]),
        .bit_mask     (sram_bit_mask[2]),
        .rdata        (sram_rdata[2]),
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
        .fail         (sram_fail[2]),
        .fail_address (sram_fail_address[2])
    );

    sram_collar u_tmpl1 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[3]),
        .wen          (sram_wen[3]),
        .ren          (sram_ren[3]),
        .addr         (sram_addr[3]),
        .din          (sram_din[3]),
        .bit_mask     (sram_bit_mask[3]),
        .rdata        (sram_rdata[3]),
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
        .fail         (sram_fail[3]),
        .fail_address (sram_fail_address[3])
    );

    sram_collar u_tmpl2 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[4]),
        .wen          (sram_wen[4]),
        .ren          (sram_ren[4]),
        .addr         (sram_addr[4]),
        .din          (sram_din[4]),
        .bit_mask     (sram_bit_mask[4]),
        .rdata        (sram_rdata[4]),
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
        .fail         (sram_fail[4]),
        .fail_address (sram_fail_address[4])
    );

    sram_collar u_tmpl3 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[5]),
        .wen          (sram_wen[5]),
        .ren          (sram_ren[5]),
        .addr         (sram_addr[5]),
        .din          (sram_din[5]),
        .bit_mask     (sram_bit_mask[5]),
        .rdata        (sram_rdata[5]),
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
        .fail         (sram_fail[5]),
        .fail_address (sram_fail_address[5])
    );

    sram_collar u_tmpl4 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[6]),
        .wen          (sram_wen[6]),
        .ren          (sram_ren[6]),
        .addr         (sram_addr[6]),
        .din          (sram_din[6]),
        .bit_mask     (sram_bit_mask[6]),
        .rdata        (sram_rdata[6]),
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
        .fail         (sram_fail[6]),
        .fail_address (sram_fail_address[6])
    );

    sram_collar u_tmpl5 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[7]),
        .wen          (sram_wen[7]),
        .ren          (sram_ren[7]),
        .addr         (sram_addr[7]),
        .din          (sram_din[7]),
        .bit_mask     (sram_bit_mask[7]),
        .rdata        (sram_rdata[7]),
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
        .fail         (sram_fail[7]),
        .fail_address (sram_fail_address[7])
    );

    sram_collar u_tmpl6 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[8]),
        .wen          (sram_wen[8]),
        .ren          (sram_ren[8]),
        .addr         (sram_addr[8]),
        .din          (sram_din[8]),
        .bit_mask     (sram_bit_mask[8]),
        .rdata        (sram_rdata[8]),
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
        .fail         (sram_fail[8]),
        .fail_address (sram_fail_address[8])
    );

    sram_collar u_tmpl7 (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .men          (sram_men[9]),
        .wen          (sram_wen[9]),
        .ren          (sram_ren[9]),
        .addr         (sram_addr[9]),
        .din          (sram_din[9]),
        .bit_mask     (sram_bit_mask[9]),
        .rdata        (sram_rdata[9]),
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
        .fail         (sram_fail[9]),
        .fail_address (sram_fail_address[9])
    );

endmodule
