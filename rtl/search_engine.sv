// Search engine

module search_engine #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Template SRAMs
    output logic        tmpl_rd_en,
    output logic [11:0] tmpl_rd_addr,
    input  logic [63:0] tmpl_rd_data,

    // ROI buffers
    output logic        roi_rd_en,
    output logic [8:0]  roi_rd_addr,
    input  logic [63:0] roi_rd_data,
    output logic        search_buffer,
    output logic        fill_buffer,

    // Host control
    input  logic        cmd_start,
    input  logic        auto_start,
    input  logic        prune_en,
    input  logic        tmpl_valid,
    input  logic [4:0]  range_x_first,
    input  logic [4:0]  range_x_last,
    input  logic [4:0]  range_y_first,
    input  logic [4:0]  range_y_last,
    input  logic [4:0]  range_t_first,
    input  logic [4:0]  range_t_last,
    input  logic        bist_active,

    // Template statistics write
    input  logic        stat_wr,
    input  logic [4:0]  stat_index,
    input  logic [17:0] stat_sum,
    input  logic [25:0] stat_energy,

    // Capture events
    input  logic        frame_begin,
    input  logic        frame_complete,
    input  logic        frame_abort,

    // Status
    output logic        busy,
    output logic [3:0]  buffer_state,
    output logic        err_no_frame,
    output logic        err_no_templates,
    output logic        err_start_busy,
    output logic        err_aborted,
    output logic        frame_skipped,
    output logic [7:0]  frames_captured,
    output logic [7:0]  frames_skipped,

    // Result
    output logic        result_valid,
    output logic [5:0]  result_x,
    output logic [5:0]  result_y,
    output logic [4:0]  result_tmpl,
    output logic [15:0] result_q,
    output logic [8:0]  result_dx,
    output logic [8:0]  result_dy,
    output logic [8:0]  result_da,
    output logic [5:0]  result_flags,
    output logic [7:0]  result_frame,
    output logic [15:0] result_passes,
    output logic [23:0] result_cycles
);

    // Path control
    logic                     flush;
    logic                     load_go;
    logic                     load_buffer;
    logic [5:0]               load_row;
    logic [4:0]               load_x0;
    logic                     load_done;
    logic                     load_idle;
    logic                     fetch_go;
    logic [11:0]              fetch_addr;
    logic                     word_ready;
    logic                     slot_free;
    logic                     feed_step;
    logic                     feed_buffer;
    logic                     ser_load;
    logic                     ser_first;
    logic                     ser_row_end;

    // Lane control
    logic                     lane_load;
    logic [LANES-1:0]         lane_live;
    logic                     lane_mul;
    logic                     lane_first;
    logic                     lane_copy;
    logic                     lane_check;
    logic                     lane_prunable;
    logic [LANES-1:0]         lane_dead;
    logic [7:0]               broadcast;
    logic signed [26:0]       bound;
    logic [LANES*8-1:0]       window;
    logic [7:0]               window_far;

    // Window statistics
    logic                     stats_step;
    logic                     stats_first;
    logic                     stats_last;
    logic                     stats_busy;
    logic [LANES*18-1:0]      stats_sum;
    logic [LANES*26-1:0]      stats_energy;

    // Template statistics
    logic [4:0]               tstat_index_a;
    logic [17:0]              tstat_sum_a;
    logic [25:0]              tstat_energy_a;
    logic [4:0]               tstat_index_b;
    logic [17:0]              tstat_sum_b;
    logic [25:0]              tstat_energy_b;
    logic [4:0]               tstat_index_c;
    logic [17:0]              tstat_sum_c;

    // Pass boundary
    logic                     boundary;
    logic                     ready;
    logic                     snap_present;
    logic [LANES*26-1:0]      snap_acc;
    logic [LANES-1:0]         snap_live;
    logic [4:0]               snap_tmpl;
    logic [5:0]               snap_x0;
    logic [5:0]               snap_y;
    logic                     snap_refine;
    logic                     snap_first;
    logic                     next_present;
    logic [4:0]               next_tmpl;
    logic                     next_prunable;
    logic [LANES*27-1:0]      thr;
    logic [LANES-1:0]         thr_valid;
    logic                     search_start;
    logic [4:0]               init_x;
    logic [4:0]               init_y;
    logic [4:0]               init_tmpl;
    logic [15:0]              best_q;
    logic [5:0]               best_x;
    logic [5:0]               best_y;
    logic [4:0]               best_tmpl;

    // Refinement
    logic                     refine_start;
    logic [5:0]               centre_x;
    logic [5:0]               centre_y;
    logic [4:0]               centre_tmpl;
    logic [4:0]               refine_t_first;
    logic [4:0]               refine_t_last;
    logic                     refine_fit;
    logic                     refine_done;
    logic [8:0]               refine_dx;
    logic [8:0]               refine_dy;
    logic [8:0]               refine_da;
    logic [5:0]               refine_flags;
    logic                     score_valid;
    logic [15:0]              score_q;
    logic [5:0]               score_x;
    logic [5:0]               score_y;
    logic [4:0]               score_tmpl;
    logic                     div_request;
    logic [16:0]              div_dividend;
    logic [16:0]              div_divisor;
    logic                     div_done;
    logic [6:0]               div_quotient;

    // Control
    search_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .frame_begin      (frame_begin),
        .frame_complete   (frame_complete),
        .frame_abort      (frame_abort),
        .busy             (busy),
        .buffer_state     (buffer_state),
        .search_buffer    (search_buffer),
        .fill_buffer      (fill_buffer),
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
        .result_cycles    (result_cycles),
        .flush            (flush),
        .load_go          (load_go),
        .load_buffer      (load_buffer),
        .load_row         (load_row),
        .load_x0          (load_x0),
        .load_done        (load_done),
        .load_idle        (load_idle),
        .fetch_go         (fetch_go),
        .fetch_addr       (fetch_addr),
        .word_ready       (word_ready),
        .slot_free        (slot_free),
        .feed_step        (feed_step),
        .feed_buffer      (feed_buffer),
        .ser_load         (ser_load),
        .ser_first        (ser_first),
        .ser_row_end      (ser_row_end),
        .lane_load        (lane_load),
        .lane_live        (lane_live),
        .lane_mul         (lane_mul),
        .lane_first       (lane_first),
        .lane_copy        (lane_copy),
        .lane_check       (lane_check),
        .lane_prunable    (lane_prunable),
        .lane_dead        (lane_dead),
        .stats_step       (stats_step),
        .stats_first      (stats_first),
        .stats_last       (stats_last),
        .stats_busy       (stats_busy),
        .boundary         (boundary),
        .ready            (ready),
        .snap_present     (snap_present),
        .snap_tmpl        (snap_tmpl),
        .snap_x0          (snap_x0),
        .snap_y           (snap_y),
        .snap_refine      (snap_refine),
        .snap_first       (snap_first),
        .next_present     (next_present),
        .next_tmpl        (next_tmpl),
        .next_prunable    (next_prunable),
        .search_start     (search_start),
        .init_x           (init_x),
        .init_y           (init_y),
        .init_tmpl        (init_tmpl),
        .best_q           (best_q),
        .best_x           (best_x),
        .best_y           (best_y),
        .best_tmpl        (best_tmpl),
        .refine_start     (refine_start),
        .centre_x         (centre_x),
        .centre_y         (centre_y),
        .centre_tmpl      (centre_tmpl),
        .refine_t_first   (refine_t_first),
        .refine_t_last    (refine_t_last),
        .refine_fit       (refine_fit),
        .refine_done      (refine_done),
        .refine_dx        (refine_dx),
        .refine_dy        (refine_dy),
        .refine_da        (refine_da),
        .refine_flags     (refine_flags)
    );

    // Image path
    image_path #(
        .LANES (LANES)
    ) u_image (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .flush       (flush),
        .load_go     (load_go),
        .load_buffer (load_buffer),
        .load_row    (load_row),
        .load_x0     (load_x0),
        .load_done   (load_done),
        .load_idle   (load_idle),
        .feed_step   (feed_step),
        .feed_buffer (feed_buffer),
        .window      (window),
        .window_far  (window_far),
        .roi_rd_en   (roi_rd_en),
        .roi_rd_addr (roi_rd_addr),
        .roi_rd_data (roi_rd_data)
    );

    // Template path
    tmpl_path u_tmpl (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .flush        (flush),
        .fetch_go     (fetch_go),
        .fetch_addr   (fetch_addr),
        .word_ready   (word_ready),
        .slot_free    (slot_free),
        .tmpl_rd_en   (tmpl_rd_en),
        .tmpl_rd_addr (tmpl_rd_addr),
        .tmpl_rd_data (tmpl_rd_data),
        .stat_index   (tstat_index_c),
        .stat_sum     (tstat_sum_c),
        .ser_step     (feed_step),
        .ser_load     (ser_load),
        .ser_first    (ser_first),
        .ser_row_end  (ser_row_end),
        .broadcast    (broadcast),
        .bound        (bound)
    );

    // Lanes
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        corr_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .tmpl_pixel  (broadcast),
            .image_pixel (window[k*8 +: 8]),
            .lane_load   (lane_load),
            .lane_live   (lane_live[k]),
            .lane_mul    (lane_mul),
            .lane_first  (lane_first),
            .lane_copy   (lane_copy),
            .lane_check  (lane_check),
            .bound       (bound),
            .boundary    (boundary),
            .prunable    (lane_prunable),
            .thr         (thr[k*27 +: 27]),
            .thr_valid   (thr_valid[k]),
            .snap_acc    (snap_acc[k*26 +: 26]),
            .snap_live   (snap_live[k]),
            .dead        (lane_dead[k])
        );
    end

    // Window statistics
    win_stats #(
        .LANES (LANES)
    ) u_win_stats (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .flush        (flush),
        .pixel_near   (window[7:0]),
        .pixel_far    (window_far),
        .stats_step   (stats_step),
        .stats_first  (stats_first),
        .stats_last   (stats_last),
        .stats_busy   (stats_busy),
        .stats_sum    (stats_sum),
        .stats_energy (stats_energy)
    );

    // Template statistics
    tmpl_stats u_tmpl_stats (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stat_wr     (stat_wr),
        .stat_index  (stat_index),
        .stat_sum    (stat_sum),
        .stat_energy (stat_energy),
        .index_a     (tstat_index_a),
        .sum_a       (tstat_sum_a),
        .energy_a    (tstat_energy_a),
        .index_b     (tstat_index_b),
        .sum_b       (tstat_sum_b),
        .energy_b    (tstat_energy_b),
        .index_c     (tstat_index_c),
        .sum_c       (tstat_sum_c)
    );

    // Scorer
    scorer #(
        .LANES (LANES)
    ) u_scorer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .boundary            (boundary),
        .ready               (ready),
        .snap_present        (snap_present),
        .snap_acc            (snap_acc),
        .snap_live           (snap_live),
        .snap_tmpl           (snap_tmpl),
        .snap_x0             (snap_x0),
        .snap_y              (snap_y),
        .snap_refine         (snap_refine),
        .snap_first          (snap_first),
        .stats_sum           (stats_sum),
        .stats_energy        (stats_energy),
        .next_present        (next_present),
        .next_tmpl           (next_tmpl),
        .next_prunable       (next_prunable),
        .thr                 (thr),
        .thr_valid           (thr_valid),
        .tstat_index_a       (tstat_index_a),
        .tstat_sum_a         (tstat_sum_a),
        .tstat_energy_a      (tstat_energy_a),
        .tstat_index_b       (tstat_index_b),
        .tstat_sum_b         (tstat_sum_b),
        .tstat_energy_b      (tstat_energy_b),
        .search_start        (search_start),
        .init_x              (init_x),
        .init_y              (init_y),
        .init_tmpl           (init_tmpl),
        .best_q              (best_q),
        .best_x              (best_x),
        .best_y              (best_y),
        .best_tmpl           (best_tmpl),
        .refine_score_valid  (score_valid),
        .refine_score_q      (score_q),
        .refine_score_x      (score_x),
        .refine_score_y      (score_y),
        .refine_score_tmpl   (score_tmpl),
        .refine_div_request  (div_request),
        .refine_div_dividend (div_dividend),
        .refine_div_divisor  (div_divisor),
        .refine_div_done     (div_done),
        .refine_div_quotient (div_quotient)
    );

    // Refinement
    refine u_refine (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (refine_start),
        .centre_x     (centre_x),
        .centre_y     (centre_y),
        .centre_tmpl  (centre_tmpl),
        .t_first      (refine_t_first),
        .t_last       (refine_t_last),
        .score_valid  (score_valid),
        .score_q      (score_q),
        .score_x      (score_x),
        .score_y      (score_y),
        .score_tmpl   (score_tmpl),
        .div_request  (div_request),
        .div_dividend (div_dividend),
        .div_divisor  (div_divisor),
        .div_done     (div_done),
        .div_quotient (div_quotient),
        .fit          (refine_fit),
        .done         (refine_done),
        .dx           (refine_dx),
        .dy           (refine_dy),
        .da           (refine_da),
        .flags        (refine_flags)
    );

endmodule
