// Search control

module search_ctrl #(
    parameter int LANES = 16
) (
    input  logic             clk,
    input  logic             rst_n,

    // Host side
    input  logic             cmd_start,
    input  logic             auto_start,
    input  logic             prune_en,
    input  logic             tmpl_valid,
    input  logic [4:0]       range_x_first,
    input  logic [4:0]       range_x_last,
    input  logic [4:0]       range_y_first,
    input  logic [4:0]       range_y_last,
    input  logic [4:0]       range_t_first,
    input  logic [4:0]       range_t_last,
    input  logic             bist_active,
    input  logic             frame_begin,
    input  logic             frame_complete,
    input  logic             frame_abort,
    output logic             busy,
    output logic [3:0]       buffer_state,
    output logic             search_buffer,
    output logic             fill_buffer,
    output logic             err_no_frame,
    output logic             err_no_templates,
    output logic             err_start_busy,
    output logic             err_aborted,
    output logic             frame_skipped,
    output logic [7:0]       frames_captured,
    output logic [7:0]       frames_skipped,

    // Result
    output logic             result_valid,
    output logic [5:0]       result_x,
    output logic [5:0]       result_y,
    output logic [4:0]       result_tmpl,
    output logic [15:0]      result_q,
    output logic [8:0]       result_dx,
    output logic [8:0]       result_dy,
    output logic [8:0]       result_da,
    output logic [5:0]       result_flags,
    output logic [7:0]       result_frame,
    output logic [15:0]      result_passes,
    output logic [23:0]      result_cycles,

    // Flush of the paths after an early pass end or an abort
    output logic             flush,

    // Image path
    output logic             load_go,
    output logic             load_buffer,
    output logic [5:0]       load_row,
    output logic [4:0]       load_x0,
    input  logic             load_done,
    input  logic             load_idle,

    // Template path
    output logic             fetch_go,
    output logic [11:0]      fetch_addr,
    input  logic             word_ready,
    input  logic             slot_free,

    // Pixel step, shared by both paths
    output logic             feed_step,
    output logic             feed_buffer,
    output logic             ser_load,
    output logic             ser_first,
    output logic             ser_row_end,

    // Lanes
    output logic             lane_load,
    output logic [LANES-1:0] lane_live,
    output logic             lane_mul,
    output logic             lane_first,
    output logic             lane_copy,
    output logic             lane_check,
    output logic             lane_prunable,
    input  logic [LANES-1:0] lane_dead,

    // Window statistics
    output logic             stats_step,
    output logic             stats_first,
    output logic             stats_last,
    input  logic             stats_busy,

    // Scorer
    output logic             boundary,
    input  logic             ready,
    output logic             snap_present,
    output logic [4:0]       snap_tmpl,
    output logic [5:0]       snap_x0,
    output logic [5:0]       snap_y,
    output logic             snap_refine,
    output logic             snap_first,
    output logic             next_present,
    output logic [4:0]       next_tmpl,
    output logic             next_prunable,
    output logic             search_start,
    output logic [4:0]       init_x,
    output logic [4:0]       init_y,
    output logic [4:0]       init_tmpl,
    input  logic [15:0]      best_q,
    input  logic [5:0]       best_x,
    input  logic [5:0]       best_y,
    input  logic [4:0]       best_tmpl,

    // Refinement
    output logic             refine_start,
    output logic [5:0]       centre_x,
    output logic [5:0]       centre_y,
    output logic [4:0]       centre_tmpl,
    output logic [4:0]       refine_t_first,
    output logic [4:0]       refine_t_last,
    output logic             refine_fit,
    input  logic             refine_done,
    input  logic [8:0]       refine_dx,
    input  logic [8:0]       refine_dy,
    input  logic [8:0]       refine_da,
    input  logic [5:0]       refine_flags
);

    typedef struct packed {
        logic       valid;
        logic       refine;
        logic       first;
        logic       prunable;
        logic [4:0] tmpl;
        logic [4:0] x0;
        logic [5:0] y;
        logic [5:0] x_hi;
    } pass_t;

    localparam pass_t NO_PASS = '0;

    typedef enum logic [2:0] {
        M_IDLE,
        M_LAUNCH,
        M_COARSE,
        M_COARSE_DRAIN,
        M_REFINE,
        M_REFINE_DRAIN,
        M_FIT
    } main_t;

    typedef enum logic [1:0] {
        F_IDLE,
        F_START,
        F_RUN
    } feed_t;

    localparam logic [1:0] EMPTY     = 2'd0;
    localparam logic [1:0] FILLING   = 2'd1;
    localparam logic [1:0] FULL      = 2'd2;
    localparam logic [1:0] SEARCHING = 2'd3;

    localparam logic [1:0] RB_FREE    = 2'd0;
    localparam logic [1:0] RB_LOADING = 2'd1;
    localparam logic [1:0] RB_LOADED  = 2'd2;
    localparam logic [1:0] RB_FEEDING = 2'd3;

    main_t      main_state;
    feed_t      feed_state;

    // Working range
    logic [4:0] x_first;
    logic [4:0] x_last;
    logic [4:0] y_first;
    logic [4:0] y_last;
    logic [4:0] t_first;
    logic [4:0] t_last;
    logic       prune;

    // Refinement centre and its angle neighbours
    logic [5:0] centre_y_q;
    logic [4:0] centre_t_q;
    logic [4:0] minus_t_q;
    logic [4:0] plus_t_q;
    logic       minus_ok_q;
    logic       plus_ok_q;

    // Passes. The previous pass is kept whole for simplicity, and its limit
    // and prune fields are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    pass_t      prev_pass;
    /* verilator lint_on UNUSEDSIGNAL */
    pass_t      cur_pass;
    pass_t      next_pass;

    // Buffers and search start
    logic [1:0] buffer_q   [2];
    logic [1:0] buffer_cap [2];
    logic [1:0] buffer_d   [2];
    logic [7:0] frame_tag  [2];
    logic       skip_begin;
    logic       skip_complete;
    logic       skip_bist;
    logic       captured;
    logic       begin_buffer;
    logic       has_full;
    logic       full_buffer;
    logic       idle;
    logic       start_ok;
    logic       accept;
    logic       finish;
    logic       abort;

    assign idle  = main_state == M_IDLE;
    assign abort = bist_active && !idle;

    // Apply capture events first, so that a start in the same cycle sees them
    always_comb begin
        buffer_cap[0] = buffer_q[0];
        buffer_cap[1] = buffer_q[1];
        skip_begin    = 1'b0;
        skip_complete = 1'b0;
        skip_bist     = 1'b0;
        captured      = 1'b0;
        begin_buffer  = fill_buffer;

        if (bist_active) begin
            skip_bist     = buffer_q[0] == FULL || buffer_q[1] == FULL;
            buffer_cap[0] = EMPTY;
            buffer_cap[1] = EMPTY;
        end else begin
            if (frame_complete && (buffer_q[0] == FILLING || buffer_q[1] == FILLING)) begin
                captured = 1'b1;
                for (int b = 0; b < 2; b++) begin
                    if (buffer_q[b] == FILLING) begin
                        buffer_cap[b] = FULL;
                    end else if (buffer_q[b] == FULL) begin
                        buffer_cap[b] = EMPTY;
                        skip_complete = 1'b1;
                    end
                end
            end

            if (frame_abort) begin
                for (int b = 0; b < 2; b++) begin
                    if (buffer_q[b] == FILLING) begin
                        buffer_cap[b] = EMPTY;
                    end
                end
            end

            if (frame_begin) begin
                if (buffer_q[0] == FILLING) begin
                    begin_buffer = 1'b0;
                end else if (buffer_q[1] == FILLING) begin
                    begin_buffer = 1'b1;
                end else if (buffer_q[0] == EMPTY) begin
                    begin_buffer = 1'b0;
                end else if (buffer_q[1] == EMPTY) begin
                    begin_buffer = 1'b1;
                end else if (buffer_q[0] == FULL) begin
                    begin_buffer = 1'b0;
                    skip_begin   = 1'b1;
                end else begin
                    begin_buffer = 1'b1;
                    skip_begin   = 1'b1;
                end
                buffer_cap[begin_buffer] = FILLING;
            end
        end
    end

    assign has_full    = buffer_cap[0] == FULL || buffer_cap[1] == FULL;
    assign full_buffer = buffer_cap[1] == FULL;
    assign start_ok    = idle && !bist_active && tmpl_valid && has_full;
    assign accept      = start_ok && (cmd_start || auto_start);

    // Take the start, then release the buffer at the end of the search
    always_comb begin
        buffer_d[0] = buffer_cap[0];
        buffer_d[1] = buffer_cap[1];
        if (accept) begin
            buffer_d[full_buffer] = SEARCHING;
        end
        if (finish) begin
            buffer_d[search_buffer] = EMPTY;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_q[0]      <= EMPTY;
            buffer_q[1]      <= EMPTY;
            frame_tag[0]     <= 8'd0;
            frame_tag[1]     <= 8'd0;
            fill_buffer      <= 1'b0;
            search_buffer    <= 1'b0;
            frames_captured  <= 8'd0;
            frames_skipped   <= 8'd0;
            frame_skipped    <= 1'b0;
            err_no_frame     <= 1'b0;
            err_no_templates <= 1'b0;
            err_start_busy   <= 1'b0;
            err_aborted      <= 1'b0;
        end else begin
            buffer_q[0]      <= buffer_d[0];
            buffer_q[1]      <= buffer_d[1];
            fill_buffer      <= begin_buffer;
            frame_skipped    <= skip_begin || skip_complete || skip_bist;
            err_start_busy   <= cmd_start && (!idle || bist_active);
            err_no_templates <= cmd_start && idle && !bist_active && !tmpl_valid;
            err_no_frame     <= cmd_start && idle && !bist_active && !has_full;
            err_aborted      <= abort;
            if (captured) begin
                frames_captured <= frames_captured + 8'd1;
                for (int b = 0; b < 2; b++) begin
                    if (buffer_q[b] == FILLING) begin
                        frame_tag[b] <= frames_captured + 8'd1;
                    end
                end
            end
            if (skip_begin || skip_complete || skip_bist) begin
                frames_skipped <= frames_skipped + 8'd1;
            end
            if (accept) begin
                search_buffer <= full_buffer;
            end
        end
    end

    always_comb begin
        buffer_state = {buffer_q[1], buffer_q[0]};
    end

    assign busy = !idle;

    // Pass sequence
    function automatic pass_t successor(pass_t p);
        pass_t s;
        s          = p;
        s.first    = 1'b0;
        s.prunable = 1'b0;
        if (!p.valid) begin
            s = NO_PASS;
        end else if (!p.refine) begin
            if (p.tmpl != t_last) begin
                s.tmpl     = p.tmpl + 5'd1;
                s.prunable = prune && p.tmpl != t_first;
            end else if (7'(p.x0) + 7'(LANES) <= 7'(x_last)) begin
                s.x0    = 5'(7'(p.x0) + 7'(LANES));
                s.tmpl  = t_first;
                s.first = 1'b1;
            end else if (p.y != {1'b0, y_last}) begin
                s.y     = p.y + 6'd1;
                s.x0    = x_first;
                s.tmpl  = t_first;
                s.first = 1'b1;
            end else begin
                s = NO_PASS;
            end
        end else begin
            if (minus_ok_q && p.tmpl == minus_t_q) begin
                s.tmpl = centre_t_q;
            end else if (plus_ok_q && p.tmpl == centre_t_q) begin
                s.tmpl = plus_t_q;
            end else if (p.y != centre_y_q + 6'd1) begin
                s.y     = p.y + 6'd1;
                s.tmpl  = minus_ok_q ? minus_t_q : centre_t_q;
                s.first = 1'b1;
            end else begin
                s = NO_PASS;
            end
        end
        return s;
    endfunction

    // First coarse pass
    pass_t coarse_first;

    always_comb begin
        coarse_first          = NO_PASS;
        coarse_first.valid    = 1'b1;
        coarse_first.first    = 1'b1;
        coarse_first.tmpl     = t_first;
        coarse_first.x0       = x_first;
        coarse_first.y        = {1'b0, y_first};
        coarse_first.x_hi     = {1'b0, x_last};
    end

    // First refinement pass and the angle neighbours of the best
    pass_t      refine_first;
    logic [4:0] minus_t;
    logic [4:0] plus_t;
    logic       minus_ok;
    logic       plus_ok;

    assign minus_t  = {best_tmpl[4], best_tmpl[3:0] - 4'd1};
    assign plus_t   = {best_tmpl[4], best_tmpl[3:0] + 4'd1};
    assign minus_ok = minus_t >= t_first && minus_t <= t_last;
    assign plus_ok  = plus_t >= t_first && plus_t <= t_last;

    always_comb begin
        refine_first        = NO_PASS;
        refine_first.valid  = 1'b1;
        refine_first.refine = 1'b1;
        refine_first.first  = 1'b1;
        refine_first.tmpl   = minus_ok ? minus_t : best_tmpl;
        refine_first.x0     = best_x == 6'd0 ? 5'd0 : 5'(best_x - 6'd1);
        refine_first.y      = best_y == 6'd0 ? 6'd0 : best_y - 6'd1;
        refine_first.x_hi   = best_x + 6'd1;
    end

    // Row loads, word fetches and pixel steps
    logic [1:0] row_state [2];
    logic       load_ptr;
    logic       feed_ptr;
    logic       load_on_next;
    logic [4:0] load_line;
    logic       fetch_on_next;
    logic [4:0] fetch_line;
    logic [1:0] fetch_word;
    logic [4:0] step_i;
    logic [4:0] step_j;
    logic       load_valid;
    logic [5:0] load_y;
    logic [4:0] load_x;
    logic       fetch_valid;
    logic [4:0] fetch_tmpl;
    logic       row_ready;
    logic       word_ok;
    logic       issue_first;
    logic       issue_close;
    logic       issue_pixel;
    logic       advance;
    logic       end_early;
    logic       sequence_go;
    logic       check_late;

    assign load_valid  = load_on_next ? next_pass.valid : cur_pass.valid;
    assign load_y      = load_on_next ? next_pass.y : cur_pass.y;
    assign load_x      = load_on_next ? next_pass.x0 : cur_pass.x0;
    assign fetch_valid = fetch_on_next ? next_pass.valid : cur_pass.valid;
    assign fetch_tmpl  = fetch_on_next ? next_pass.tmpl : cur_pass.tmpl;
    assign row_ready  = row_state[feed_ptr] == RB_LOADED;
    assign word_ok    = step_i[2:0] != 3'd0 || word_ready;

    // Every live lane of the pass has been pruned after a checked row
    assign end_early = check_late && &lane_dead && feed_state == F_RUN;
    assign flush     = end_early || abort;

    // A pass starts, and the pass side closes, only while the scorer is ready,
    // which then holds until the boundary five cycles later. After a group's
    // first pass they also wait for the window statistics to settle.
    assign issue_first = feed_state == F_START && next_pass.valid && row_ready && word_ready && ready && !stats_busy && !flush;
    assign issue_close = feed_state == F_START && !next_pass.valid && ready && !stats_busy && !flush;
    assign issue_pixel = issue_first || (feed_state == F_RUN && (step_i != 5'd0 || row_ready) && word_ok && !flush);
    assign advance     = issue_first || issue_close;

    assign load_go     = feed_state != F_IDLE && load_valid && load_idle && row_state[load_ptr] == RB_FREE && !flush;
    assign load_buffer = load_ptr;
    assign load_row    = load_y + {1'b0, load_line};
    assign load_x0     = load_x;

    assign fetch_go    = feed_state != F_IDLE && fetch_valid && slot_free && !flush;
    assign fetch_addr  = {fetch_tmpl, fetch_line, fetch_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_state    <= F_IDLE;
            prev_pass     <= NO_PASS;
            cur_pass      <= NO_PASS;
            next_pass     <= NO_PASS;
            row_state[0]  <= RB_FREE;
            row_state[1]  <= RB_FREE;
            load_ptr      <= 1'b0;
            feed_ptr      <= 1'b0;
            load_on_next  <= 1'b1;
            load_line     <= 5'd0;
            fetch_on_next <= 1'b1;
            fetch_line    <= 5'd0;
            fetch_word    <= 2'd0;
            step_i        <= 5'd0;
            step_j        <= 5'd0;
        end else if (abort) begin
            feed_state    <= F_IDLE;
            prev_pass     <= NO_PASS;
            cur_pass      <= NO_PASS;
            next_pass     <= NO_PASS;
            row_state[0]  <= RB_FREE;
            row_state[1]  <= RB_FREE;
        end else if (sequence_go) begin
            feed_state    <= F_START;
            prev_pass     <= NO_PASS;
            cur_pass      <= NO_PASS;
            next_pass     <= main_state == M_LAUNCH ? coarse_first : refine_first;
            row_state[0]  <= RB_FREE;
            row_state[1]  <= RB_FREE;
            load_ptr      <= 1'b0;
            feed_ptr      <= 1'b0;
            load_on_next  <= 1'b1;
            load_line     <= 5'd0;
            fetch_on_next <= 1'b1;
            fetch_line    <= 5'd0;
            fetch_word    <= 2'd0;
            step_i        <= 5'd0;
            step_j        <= 5'd0;
        end else if (end_early) begin
            feed_state    <= F_START;
            row_state[0]  <= RB_FREE;
            row_state[1]  <= RB_FREE;
            load_ptr      <= 1'b0;
            feed_ptr      <= 1'b0;
            load_on_next  <= 1'b1;
            load_line     <= 5'd0;
            fetch_on_next <= 1'b1;
            fetch_line    <= 5'd0;
            fetch_word    <= 2'd0;
            step_i        <= 5'd0;
            step_j        <= 5'd0;
        end else begin
            // Row loads
            if (load_go) begin
                row_state[load_ptr] <= RB_LOADING;
                load_ptr            <= !load_ptr;
                load_line           <= load_line + 5'd1;
                if (load_line == 5'd31) begin
                    load_on_next <= 1'b1;
                end
            end
            if (load_done) begin
                row_state[!load_ptr] <= RB_LOADED;
            end

            // Word fetches
            if (fetch_go) begin
                fetch_word <= fetch_word + 2'd1;
                if (fetch_word == 2'd3) begin
                    fetch_line <= fetch_line + 5'd1;
                    if (fetch_line == 5'd31) begin
                        fetch_on_next <= 1'b1;
                    end
                end
            end

            // Pass order
            if (advance) begin
                prev_pass     <= cur_pass;
                cur_pass      <= next_pass;
                next_pass     <= successor(next_pass);
                load_on_next  <= 1'b0;
                fetch_on_next <= 1'b0;
            end

            // Pixel steps
            if (issue_close) begin
                feed_state <= F_IDLE;
            end else if (issue_pixel) begin
                feed_state <= F_RUN;
                step_i     <= step_i + 5'd1;
                if (step_i == 5'd0) begin
                    row_state[feed_ptr] <= RB_FEEDING;
                end
                if (step_i == 5'd31) begin
                    row_state[feed_ptr] <= RB_FREE;
                    feed_ptr            <= !feed_ptr;
                    step_j              <= step_j + 5'd1;
                    if (step_j == 5'd31) begin
                        feed_state <= F_START;
                    end
                end
            end
        end
    end

    // Step token and its delays
    logic       step_group;
    logic       step_last;
    logic       close_step;
    logic [3:1] last_delay;
    logic [3:1] pixel_delay;
    logic [4:1] first_delay;
    logic [5:1] start_delay;
    logic [5:1] close_delay;
    logic [6:1] row_end_delay;
    logic [3:1] group_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_step   <= 1'b0;
            feed_buffer <= 1'b0;
            ser_load    <= 1'b0;
            ser_first   <= 1'b0;
            ser_row_end <= 1'b0;
            step_group  <= 1'b0;
            step_last   <= 1'b0;
        end else begin
            feed_step   <= issue_pixel;
            feed_buffer <= feed_ptr;
            ser_load    <= issue_pixel && step_i[2:0] == 3'd0;
            ser_first   <= issue_first;
            ser_row_end <= issue_pixel && step_i == 5'd31 && step_j != 5'd31;
            step_group  <= issue_first ? next_pass.first : cur_pass.first;
            step_last   <= issue_pixel && step_i == 5'd31 && step_j == 5'd31;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_delay   <= '0;
            first_delay   <= '0;
            start_delay   <= '0;
            close_delay   <= '0;
            row_end_delay <= '0;
            group_delay   <= '0;
            last_delay    <= '0;
        end else if (abort) begin
            pixel_delay   <= '0;
            first_delay   <= '0;
            start_delay   <= '0;
            close_delay   <= '0;
            row_end_delay <= '0;
            group_delay   <= '0;
            last_delay    <= '0;
        end else begin
            pixel_delay   <= {pixel_delay[2:1], feed_step};
            first_delay   <= {first_delay[3:1], ser_first};
            start_delay   <= {start_delay[4:1], ser_first || close_step};
            close_delay   <= {close_delay[4:1], close_step};
            row_end_delay <= {row_end_delay[5:1], ser_row_end};
            group_delay   <= {group_delay[2:1], step_group};
            last_delay    <= {last_delay[2:1], step_last};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_step <= 1'b0;
        end else begin
            close_step <= issue_close;
        end
    end

    assign check_late = row_end_delay[6];

    // Lane controls, each taken from the stage where the lane needs it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_load <= 1'b0;
            lane_live <= '0;
        end else begin
            lane_load <= start_delay[1] && !abort;
            for (int k = 0; k < LANES; k++) begin
                lane_live[k] <= cur_pass.valid && 7'(cur_pass.x0) + 7'(k) <= 7'(cur_pass.x_hi);
            end
        end
    end

    assign lane_mul    = pixel_delay[3];
    assign stats_step  = pixel_delay[3] && group_delay[3];
    assign stats_first = first_delay[3];
    assign stats_last  = last_delay[3];
    assign lane_first  = first_delay[4];
    assign lane_copy   = start_delay[4];
    assign lane_check  = row_end_delay[5];
    assign boundary    = start_delay[5];

    // Pass descriptions for the scorer, valid from the boundary cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_present  <= 1'b0;
            snap_tmpl     <= 5'd0;
            snap_x0       <= 6'd0;
            snap_y        <= 6'd0;
            snap_refine   <= 1'b0;
            snap_first    <= 1'b0;
            next_present  <= 1'b0;
            next_tmpl     <= 5'd0;
            next_prunable <= 1'b0;
            lane_prunable <= 1'b0;
        end else if (start_delay[4]) begin
            snap_present  <= prev_pass.valid;
            snap_tmpl     <= prev_pass.tmpl;
            snap_x0       <= {1'b0, prev_pass.x0};
            snap_y        <= prev_pass.y;
            snap_refine   <= prev_pass.refine;
            snap_first    <= prev_pass.first;
            next_present  <= next_pass.valid;
            next_tmpl     <= next_pass.tmpl;
            next_prunable <= next_pass.prunable;
            lane_prunable <= cur_pass.prunable;
        end
    end

    // Search sequence
    logic close_boundary;
    logic counting;

    assign close_boundary = boundary && close_delay[5];
    assign sequence_go    = (main_state == M_LAUNCH || main_state == M_COARSE_DRAIN) && ready && !abort;
    assign finish         = main_state == M_FIT && refine_done && !abort;
    assign counting       = main_state == M_COARSE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_state     <= M_IDLE;
            x_first        <= 5'd0;
            x_last         <= 5'd0;
            y_first        <= 5'd0;
            y_last         <= 5'd0;
            t_first        <= 5'd0;
            t_last         <= 5'd0;
            prune          <= 1'b0;
            centre_y_q     <= 6'd0;
            centre_t_q     <= 5'd0;
            minus_t_q      <= 5'd0;
            plus_t_q       <= 5'd0;
            minus_ok_q     <= 1'b0;
            plus_ok_q      <= 1'b0;
            search_start   <= 1'b0;
            refine_start   <= 1'b0;
            refine_fit     <= 1'b0;
            result_frame   <= 8'd0;
            result_passes  <= 16'd0;
            result_cycles  <= 24'd0;
        end else begin
            search_start <= 1'b0;
            refine_start <= 1'b0;
            refine_fit   <= 1'b0;

            if (abort) begin
                main_state <= M_IDLE;
            end else begin
                case (main_state)
                    M_IDLE: begin
                        if (accept) begin
                            main_state   <= M_LAUNCH;
                            x_first      <= range_x_first;
                            x_last       <= range_x_last;
                            y_first      <= range_y_first;
                            y_last       <= range_y_last;
                            t_first      <= range_t_first;
                            t_last       <= range_t_last;
                            prune        <= prune_en;
                            result_frame <= captured && buffer_q[full_buffer] == FILLING ? frames_captured + 8'd1 : frame_tag[full_buffer];
                        end
                    end

                    // Wait for the scorer to finish anything left from an abort
                    M_LAUNCH: begin
                        if (ready) begin
                            main_state    <= M_COARSE;
                            search_start  <= 1'b1;
                            result_passes <= 16'd0;
                            result_cycles <= 24'd0;
                        end
                    end

                    M_COARSE: begin
                        if (close_boundary) begin
                            main_state <= M_COARSE_DRAIN;
                        end
                    end

                    // Take the best once the last coarse snapshot is scored
                    M_COARSE_DRAIN: begin
                        if (ready) begin
                            main_state   <= M_REFINE;
                            centre_y_q   <= best_y;
                            centre_t_q   <= best_tmpl;
                            minus_t_q    <= minus_t;
                            plus_t_q     <= plus_t;
                            minus_ok_q   <= minus_ok;
                            plus_ok_q    <= plus_ok;
                            refine_start <= 1'b1;
                        end
                    end

                    M_REFINE: begin
                        if (close_boundary) begin
                            main_state <= M_REFINE_DRAIN;
                        end
                    end

                    M_REFINE_DRAIN: begin
                        if (ready) begin
                            main_state <= M_FIT;
                            refine_fit <= 1'b1;
                        end
                    end

                    M_FIT: begin
                        if (refine_done) begin
                            main_state <= M_IDLE;
                        end
                    end

                    default: begin
                        main_state <= M_IDLE;
                    end
                endcase

                // Count coarse passes and cycles
                if (counting && advance && next_pass.valid) begin
                    result_passes <= result_passes + 16'd1;
                end
                if (counting && result_cycles != 24'hFF_FFFF) begin
                    result_cycles <= result_cycles + 24'd1;
                end
            end
        end
    end

    assign init_x         = x_first;
    assign init_y         = y_first;
    assign init_tmpl      = t_first;
    // The coarse best holds through refinement, and the result set is taken
    // by the register file in the cycle of result_valid only.
    assign centre_x       = best_x;
    assign centre_y       = best_y;
    assign centre_tmpl    = best_tmpl;
    assign result_valid   = finish;
    assign result_x       = best_x;
    assign result_y       = best_y;
    assign result_tmpl    = best_tmpl;
    assign result_q       = best_q;
    assign result_dx      = refine_dx;
    assign result_dy      = refine_dy;
    assign result_da      = refine_da;
    assign result_flags   = refine_flags;
    assign refine_t_first = t_first;
    assign refine_t_last  = t_last;

    // The scorer must be ready at every boundary
    boundary_ready: assert property (@(posedge clk) disable iff (!rst_n) !(boundary && !ready));

    // Frame events are a frame apart
    frame_events: assert property (@(posedge clk) disable iff (!rst_n) !(frame_begin && frame_complete));

endmodule
