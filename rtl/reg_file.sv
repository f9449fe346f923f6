// Register file

module reg_file (
    input  logic        clk,
    input  logic        rst_n,

    // Register bus from the SPI slave
    input  logic [7:0]  bus_addr,
    input  logic        bus_write,
    input  logic [7:0]  bus_wdata,
    input  logic        bus_read,
    output logic [7:0]  bus_rdata,
    input  logic        cs_n_sync,

    // Control to the engine and capture
    output logic        auto_start,
    output logic        capture_en,
    output logic        prune_en,
    output logic        cmd_start,
    output logic        tmpl_valid,
    output logic [4:0]  range_x_first,
    output logic [4:0]  range_x_last,
    output logic [4:0]  range_y_first,
    output logic [4:0]  range_y_last,
    output logic [4:0]  range_t_first,
    output logic [4:0]  range_t_last,

    // ROI origin handshake to pix_clk
    output logic [11:0] roi_held_x,
    output logic [11:0] roi_held_y,
    output logic        roi_request,
    input  logic        roi_acknowledge,

    // Template statistics store
    output logic        stat_wr,
    output logic [4:0]  stat_index,
    output logic [17:0] stat_sum,
    output logic [25:0] stat_energy,

    // Template byte write
    output logic        tmpl_wr_en,
    output logic [2:0]  tmpl_wr_sram,
    output logic [8:0]  tmpl_wr_addr,
    output logic [2:0]  tmpl_wr_lane,
    output logic [7:0]  tmpl_wr_data,

    // Engine state and events
    input  logic        busy,
    input  logic [3:0]  buffer_state,
    input  logic        err_no_frame,
    input  logic        err_no_templates,
    input  logic        err_start_busy,
    input  logic        err_aborted,
    input  logic        frame_skipped,
    input  logic        frame_abort,
    input  logic [7:0]  frames_captured,
    input  logic [7:0]  frames_skipped,

    // Result set from the engine
    input  logic        result_valid,
    input  logic [5:0]  result_x,
    input  logic [5:0]  result_y,
    input  logic [4:0]  result_tmpl,
    input  logic [15:0] result_q,
    input  logic [8:0]  result_dx,
    input  logic [8:0]  result_dy,
    input  logic [8:0]  result_da,
    input  logic [5:0]  result_flags,
    input  logic [7:0]  result_frame,
    input  logic [15:0] result_passes,
    input  logic [23:0] result_cycles,

    // Self-test state
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [9:0]  bist_sram_fail,

    // Sources of the status pins
    output logic        status_ready,
    output logic        status_busy,
    output logic        status_match,
    output logic        status_error
);

    localparam logic [7:0] CHIP_ID  = 8'hF5;
    localparam logic [7:0] REVISION = 8'h01;

    typedef struct packed {
        logic [5:0]  x;
        logic [5:0]  y;
        logic [4:0]  tmpl;
        logic [15:0] q;
        logic [8:0]  dx;
        logic [8:0]  dy;
        logic [8:0]  da;
        logic [5:0]  flags;
        logic [7:0]  frame;
        logic [15:0] passes;
        logic [23:0] cycles;
    } result_t;

    logic        write_blocked;
    logic [7:0]  error;
    logic [7:0]  error_set;
    logic [7:0]  error_clear;
    logic        write_busy;
    logic        bad_range;
    logic        range_ok;
    logic [4:0]  x_first;
    logic [4:0]  x_last;
    logic [4:0]  y_first;
    logic [4:0]  y_last;
    logic [4:0]  t_first;
    logic [4:0]  t_last;
    logic [15:0] match_level;
    logic [14:0] tmpl_pointer;
    logic [7:0]  frames_discarded;
    logic        result_pending;
    result_t     pending;
    result_t     result;
    logic        result_match;
    logic        result_new;
    logic        result_any;
    logic [7:0]  result_count;
    logic        result_apply;
    logic        capturing;
    logic        frame_waiting;
    logic        write_control;
    logic        write_command;
    logic        write_error;
    logic        write_tmpl_data;
    logic        write_stat_store;
    logic        write_roi_commit;
    logic [11:0] roi_staged_x;
    logic [11:0] roi_staged_y;
    logic [11:0] roi_commit_x;
    logic [11:0] roi_commit_y;
    logic        roi_waiting;
    logic        roi_acknowledge_sync;
    logic        roi_busy;
    logic        roi_launch;
    logic        roi_pending;

    // Decode writes
    assign write_control    = bus_write && (bus_addr == 8'h02);
    assign write_command    = bus_write && (bus_addr == 8'h03);
    assign write_error      = bus_write && (bus_addr == 8'h06);
    assign write_tmpl_data  = bus_write && (bus_addr == 8'h16);
    assign write_stat_store = bus_write && (bus_addr == 8'h1E);
    assign write_roi_commit = write_command && bus_wdata[4];

    // Template and statistics writes wait for an idle engine and self-test
    assign write_blocked = busy || bist_running;
    assign write_busy    = (write_tmpl_data || write_stat_store) && write_blocked;

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_start <= 1'b0;
            capture_en <= 1'b0;
            prune_en   <= 1'b1;
        end else if (write_control) begin
            auto_start <= bus_wdata[0];
            capture_en <= bus_wdata[1];
            prune_en   <= bus_wdata[2];
        end
    end

    // Commands
    assign range_ok  = (x_first <= x_last) && (y_first <= y_last) && (t_first <= t_last);
    assign bad_range = write_command && bus_wdata[3] && !range_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_start <= 1'b0;
        end else begin
            cmd_start <= write_command && bus_wdata[0];
        end
    end

    // Template valid flag, cleared for good by a self-test because March C- overwrites the bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_valid <= 1'b0;
        end else if (bist_running) begin
            tmpl_valid <= 1'b0;
        end else if (write_command && bus_wdata[2]) begin
            tmpl_valid <= 1'b0;
        end else if (write_command && bus_wdata[1]) begin
            tmpl_valid <= 1'b1;
        end
    end

    // Committed search range
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_x_first <= 5'd0;
            range_x_last  <= 5'd31;
            range_y_first <= 5'd0;
            range_y_last  <= 5'd31;
            range_t_first <= 5'd0;
            range_t_last  <= 5'd31;
        end else if (write_command && bus_wdata[3] && range_ok) begin
            range_x_first <= x_first;
            range_x_last  <= x_last;
            range_y_first <= y_first;
            range_y_last  <= y_last;
            range_t_first <= t_first;
            range_t_last  <= t_last;
        end
    end

    // Committed ROI origin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_commit_x <= 12'd0;
            roi_commit_y <= 12'd0;
        end else if (write_roi_commit) begin
            roi_commit_x <= roi_staged_x;
            roi_commit_y <= roi_staged_y;
        end
    end

    // Bring the acknowledge toggle back from pix_clk
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_roi_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (roi_acknowledge),
        .data_out (roi_acknowledge_sync)
    );

    // Launch a waiting commit once the last one is acknowledged. The held origin
    // changes only here, so it stays still while pix_clk takes it.
    assign roi_busy    = roi_request != roi_acknowledge_sync;
    assign roi_launch  = roi_waiting && !roi_busy;
    assign roi_pending = roi_waiting || roi_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_held_x  <= 12'd0;
            roi_held_y  <= 12'd0;
            roi_request <= 1'b0;
        end else if (roi_launch) begin
            roi_held_x  <= roi_commit_x;
            roi_held_y  <= roi_commit_y;
            roi_request <= !roi_request;
        end
    end

    // Keep a commit that lands in the launch cycle waiting for the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_waiting <= 1'b0;
        end else if (write_roi_commit) begin
            roi_waiting <= 1'b1;
        end else if (roi_launch) begin
            roi_waiting <= 1'b0;
        end
    end

    // Plain read-write registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_staged_x <= 12'd0;
            roi_staged_y <= 12'd0;
            x_first      <= 5'd0;
            x_last       <= 5'd31;
            y_first      <= 5'd0;
            y_last       <= 5'd31;
            t_first      <= 5'd0;
            t_last       <= 5'd31;
            match_level  <= 16'h8000;
            stat_index   <= 5'd0;
            stat_sum     <= 18'd0;
            stat_energy  <= 26'd0;
        end else if (bus_write) begin
            case (bus_addr)
                8'h08: roi_staged_x[7:0]  <= bus_wdata;
                8'h09: roi_staged_x[11:8] <= bus_wdata[3:0];
                8'h0A: roi_staged_y[7:0]  <= bus_wdata;
                8'h0B: roi_staged_y[11:8] <= bus_wdata[3:0];
                8'h0C: x_first            <= bus_wdata[4:0];
                8'h0D: x_last             <= bus_wdata[4:0];
                8'h0E: y_first            <= bus_wdata[4:0];
                8'h0F: y_last             <= bus_wdata[4:0];
                8'h10: t_first            <= bus_wdata[4:0];
                8'h11: t_last             <= bus_wdata[4:0];
                8'h12: match_level[7:0]   <= bus_wdata;
                8'h13: match_level[15:8]  <= bus_wdata;
                8'h17: stat_index         <= bus_wdata[4:0];
                8'h18: stat_sum[7:0]      <= bus_wdata;
                8'h19: stat_sum[15:8]     <= bus_wdata;
                8'h1A: stat_sum[17:16]    <= bus_wdata[1:0];
                8'h1B: stat_energy[7:0]   <= bus_wdata;
                8'h1C: stat_energy[15:8]  <= bus_wdata;
                8'h1D: stat_energy[23:16] <= bus_wdata;
                8'h1E: begin
                    if (!write_blocked) begin
                        stat_energy[25:24] <= bus_wdata[1:0];
                    end
                end
                default: ;
            endcase
        end
    end

    // Store the statistics the cycle after the last energy byte lands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_wr <= 1'b0;
        end else begin
            stat_wr <= write_stat_store && !write_blocked;
        end
    end

    // Template pointer, which steps on every data write even when the write is refused
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_pointer <= 15'd0;
        end else if (bus_write && bus_addr == 8'h14) begin
            tmpl_pointer[7:0] <= bus_wdata;
        end else if (bus_write && bus_addr == 8'h15) begin
            tmpl_pointer[14:8] <= bus_wdata[6:0];
        end else if (write_tmpl_data) begin
            tmpl_pointer <= tmpl_pointer + 15'd1;
        end
    end

    // Template byte write: SRAM t / 4, word (t mod 4) * 128 + j * 4 + i / 8, byte i mod 8
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_wr_en <= 1'b0;
        end else begin
            tmpl_wr_en <= write_tmpl_data && !write_blocked;
        end
    end

    always_ff @(posedge clk) begin
        if (write_tmpl_data) begin
            tmpl_wr_sram <= tmpl_pointer[14:12];
            tmpl_wr_addr <= {tmpl_pointer[11:10], tmpl_pointer[9:5], tmpl_pointer[4:3]};
            tmpl_wr_lane <= tmpl_pointer[2:0];
            tmpl_wr_data <= bus_wdata;
        end
    end

    // Error flags, where a new event wins over a clear in the same cycle
    assign error_set = {bad_range, err_start_busy, frame_skipped, frame_abort,
                        err_aborted, write_busy, err_no_templates, err_no_frame};
    assign error_clear = write_error ? bus_wdata : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= 8'd0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

    // Discarded frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_discarded <= 8'd0;
        end else if (frame_abort) begin
            frames_discarded <= frames_discarded + 8'd1;
        end
    end

    // Hold a new result set until no transfer is open
    always_ff @(posedge clk) begin
        if (result_valid) begin
            pending.x      <= result_x;
            pending.y      <= result_y;
            pending.tmpl   <= result_tmpl;
            pending.q      <= result_q;
            pending.dx     <= result_dx;
            pending.dy     <= result_dy;
            pending.da     <= result_da;
            pending.flags  <= result_flags;
            pending.frame  <= result_frame;
            pending.passes <= result_passes;
            pending.cycles <= result_cycles;
        end
    end

    assign result_apply = result_pending && cs_n_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
        end else if (result_valid) begin
            result_pending <= 1'b1;
        end else if (result_apply) begin
            result_pending <= 1'b0;
        end
    end

    // Write the visible set in one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result       <= '0;
            result_match <= 1'b0;
            result_count <= 8'd0;
            result_any   <= 1'b0;
        end else if (result_apply) begin
            result       <= pending;
            result_match <= (pending.q >= match_level);
            result_count <= result_count + 8'd1;
            result_any   <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_new <= 1'b0;
        end else if (result_apply) begin
            result_new <= 1'b1;
        end else if (bus_read && bus_addr == 8'h20) begin
            result_new <= 1'b0;
        end
    end

    // Buffer summaries
    assign capturing     = (buffer_state[1:0] == 2'd1) || (buffer_state[3:2] == 2'd1);
    assign frame_waiting = (buffer_state[1:0] == 2'd2) || (buffer_state[3:2] == 2'd2);

    // Read mux
    always_comb begin
        case (bus_addr)
            8'h00:   bus_rdata = CHIP_ID;
            8'h01:   bus_rdata = REVISION;
            8'h02:   bus_rdata = {5'd0, prune_en, capture_en, auto_start};
            8'h04:   bus_rdata = {roi_pending, result_any, capturing, frame_waiting, bist_running, tmpl_valid, result_new, busy};
            8'h05:   bus_rdata = {4'd0, buffer_state};
            8'h06:   bus_rdata = error;
            8'h08:   bus_rdata = roi_staged_x[7:0];
            8'h09:   bus_rdata = {4'd0, roi_staged_x[11:8]};
            8'h0A:   bus_rdata = roi_staged_y[7:0];
            8'h0B:   bus_rdata = {4'd0, roi_staged_y[11:8]};
            8'h0C:   bus_rdata = {3'd0, x_first};
            8'h0D:   bus_rdata = {3'd0, x_last};
            8'h0E:   bus_rdata = {3'd0, y_first};
            8'h0F:   bus_rdata = {3'd0, y_last};
            8'h10:   bus_rdata = {3'd0, t_first};
            8'h11:   bus_rdata = {3'd0, t_last};
            8'h12:   bus_rdata = match_level[7:0];
            8'h13:   bus_rdata = match_level[15:8];
            8'h14:   bus_rdata = tmpl_pointer[7:0];
            8'h15:   bus_rdata = {1'b0, tmpl_pointer[14:8]};
            8'h17:   bus_rdata = {3'd0, stat_index};
            8'h18:   bus_rdata = stat_sum[7:0];
            8'h19:   bus_rdata = stat_sum[15:8];
            8'h1A:   bus_rdata = {6'd0, stat_sum[17:16]};
            8'h1B:   bus_rdata = stat_energy[7:0];
            8'h1C:   bus_rdata = stat_energy[15:8];
            8'h1D:   bus_rdata = stat_energy[23:16];
            8'h1E:   bus_rdata = {6'd0, stat_energy[25:24]};
            8'h20:   bus_rdata = {2'd0, result.x};
            8'h21:   bus_rdata = {2'd0, result.y};
            8'h22:   bus_rdata = {3'd0, result.tmpl};
            8'h23:   bus_rdata = result.q[7:0];
            8'h24:   bus_rdata = result.q[15:8];
            8'h25:   bus_rdata = result.dx[7:0];
            8'h26:   bus_rdata = {8{result.dx[8]}};
            8'h27:   bus_rdata = result.dy[7:0];
            8'h28:   bus_rdata = {8{result.dy[8]}};
            8'h29:   bus_rdata = result.da[7:0];
            8'h2A:   bus_rdata = {8{result.da[8]}};
            8'h2B:   bus_rdata = {1'b0, result_match, result.flags};
            8'h2C:   bus_rdata = result.frame;
            8'h2D:   bus_rdata = result_count;
            8'h2E:   bus_rdata = result.passes[7:0];
            8'h2F:   bus_rdata = result.passes[15:8];
            8'h30:   bus_rdata = frames_captured;
            8'h31:   bus_rdata = frames_skipped;
            8'h32:   bus_rdata = frames_discarded;
            8'h33:   bus_rdata = result.cycles[7:0];
            8'h34:   bus_rdata = result.cycles[15:8];
            8'h35:   bus_rdata = result.cycles[23:16];
            8'h38:   bus_rdata = {5'd0, bist_running, bist_fail, bist_done};
            8'h39:   bus_rdata = bist_sram_fail[7:0];
            8'h3A:   bus_rdata = {6'd0, bist_sram_fail[9:8]};
            default: bus_rdata = 8'd0;
        endcase
    end

    // Status pin sources
    assign status_ready = result_new;
    assign status_busy  = busy || bist_running;
    assign status_match = result_match;
    assign status_error = |error;

endmodule
