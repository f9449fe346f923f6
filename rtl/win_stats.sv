// Window statistics

module win_stats #(
    parameter int LANES = 16
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                flush,

    // Pixels at columns t and t + 32 of the group's row, for step t
    input  logic [7:0]          pixel_near,
    input  logic [7:0]          pixel_far,
    input  logic                stats_step,
    input  logic                stats_first,
    input  logic                stats_last,

    output logic                stats_busy,
    output logic [LANES*18-1:0] stats_sum,
    output logic [LANES*26-1:0] stats_energy
);

    // The window of lane k in one row is the window of lane 0 plus the
    // differences d(m) = p(m + 32) - p(m) for m < k. Each row therefore adds
    // the running sum of those differences to lane k, one lane a cycle through
    // a ring of accumulators, and lane 0's own sum is added to every lane once
    // the pass is over. Sums are kept modulo their width, which is exact
    // because every final value fits.

    logic        step_delay;
    logic        first_delay;
    logic        last_delay;
    logic        step_late;
    logic        first_late;
    logic        last_late;
    logic [7:0]  near_delay;
    logic [7:0]  far_delay;
    logic [7:0]  near_late;
    logic [7:0]  far_late;
    logic [15:0] near_square;
    logic [15:0] far_square;
    logic        pipe_clk;

    // Register the taps, then their squares
    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (stats_step || step_delay),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
        near_delay  <= pixel_near;
        far_delay   <= pixel_far;
        near_late   <= near_delay;
        far_late    <= far_delay;
        near_square <= {8'd0, near_delay} * {8'd0, near_delay};
        far_square  <= {8'd0, far_delay} * {8'd0, far_delay};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_delay  <= 1'b0;
            first_delay <= 1'b0;
            last_delay  <= 1'b0;
            step_late   <= 1'b0;
            first_late  <= 1'b0;
            last_late   <= 1'b0;
        end else if (flush) begin
            step_delay  <= 1'b0;
            step_late   <= 1'b0;
        end else begin
            step_delay  <= stats_step;
            first_delay <= stats_step && stats_first;
            last_delay  <= stats_step && stats_last;
            step_late   <= step_delay;
            first_late  <= first_delay;
            last_late   <= last_delay;
        end
    end

    // Column and row of the pixel, worked out a stage ahead of their use
    logic [4:0] next_column;
    logic [4:0] column_early;
    logic       top_early;
    logic       row_zero;
    logic       top_row;
    logic       column_zero;
    logic       in_sweep;
    logic       sweep_row;
    logic       finishing;
    logic [4:0] finish_count;

    assign column_early = first_delay ? 5'd0 : next_column;
    assign top_early    = first_delay || row_zero;
    assign sweep_row    = step_late && in_sweep;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_column  <= 5'd0;
            row_zero     <= 1'b0;
            top_row      <= 1'b0;
            column_zero  <= 1'b0;
            in_sweep     <= 1'b0;
            finishing    <= 1'b0;
            finish_count <= 5'd0;
            stats_busy   <= 1'b0;
        end else if (flush) begin
            finishing    <= 1'b0;
            stats_busy   <= 1'b0;
        end else begin
            if (step_delay) begin
                next_column <= column_early + 5'd1;
                row_zero    <= top_early && column_early != 5'd31;
            end
            top_row     <= top_early;
            column_zero <= column_early == 5'd0;
            in_sweep    <= column_early < 5'(LANES);

            // Add lane 0's total to every lane after the last pixel
            if (step_late && last_late) begin
                finishing    <= 1'b1;
                finish_count <= 5'(LANES - 1);
            end else if (finishing) begin
                finish_count <= finish_count - 5'd1;
                if (finish_count == 5'd0) begin
                    finishing <= 1'b0;
                end
            end

            // Release the pass side while five rotations are left, because
            // the boundary then comes six cycles later at the earliest.
            if (finishing && finish_count == 5'd6) begin
                stats_busy <= 1'b0;
            end
            if (stats_step && stats_first) begin
                stats_busy <= 1'b1;
            end
        end
    end

    // Lane 0 window sums
    logic [17:0] base_sum;
    logic [25:0] base_energy;
    logic        base_clk;

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (step_late),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
        if (first_late) begin
            base_sum    <= {10'd0, near_late};
            base_energy <= {10'd0, near_square};
        end else begin
            base_sum    <= base_sum + {10'd0, near_late};
            base_energy <= base_energy + {10'd0, near_square};
        end
    end

    // Running difference between lane 0 and the lane at the head of the ring
    logic [17:0] offset_sum;
    logic [25:0] offset_energy;
    logic [17:0] delta_sum;
    logic [25:0] delta_energy;
    logic [17:0] add_sum;
    logic [25:0] add_energy;
    logic        offset_clk;

    assign delta_sum    = {10'd0, far_late} - {10'd0, near_late};
    assign delta_energy = {10'd0, far_square} - {10'd0, near_square};

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (sweep_row),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
        if (column_zero) begin
            offset_sum    <= delta_sum;
            offset_energy <= delta_energy;
        end else begin
            offset_sum    <= offset_sum + delta_sum;
            offset_energy <= offset_energy + delta_energy;
        end
    end

    // Lane 0 takes no difference, and the closing sweep adds lane 0's total
    always_comb begin
        if (finishing) begin
            add_sum    = base_sum;
            add_energy = base_energy;
        end else if (column_zero) begin
            add_sum    = 18'd0;
            add_energy = 26'd0;
        end else begin
            add_sum    = offset_sum;
            add_energy = offset_energy;
        end
    end

    // Ring of lane accumulators, rotated once per lane
    logic [17:0] ring_sum    [LANES];
    logic [25:0] ring_energy [LANES];
    logic        ring_clk;

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (sweep_row || finishing),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        for (int k = 0; k < LANES - 1; k++) begin
            ring_sum[k]    <= ring_sum[k+1];
            ring_energy[k] <= ring_energy[k+1];
        end
        if (top_row && !finishing) begin
            ring_sum[LANES-1]    <= add_sum;
            ring_energy[LANES-1] <= add_energy;
        end else begin
            ring_sum[LANES-1]    <= ring_sum[0] + add_sum;
            ring_energy[LANES-1] <= ring_energy[0] + add_energy;
        end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        assign stats_sum[k*18 +: 18]    = ring_sum[k];
        assign stats_energy[k*26 +: 26] = ring_energy[k];
    end

    // A row's sweep ends long before its last pixel, so the two never meet
    sweep_apart: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_row && finishing));

endmodule
