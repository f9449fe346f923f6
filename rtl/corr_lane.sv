// Correlation lane

module corr_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // Pixels
    input  logic [7:0]         tmpl_pixel,
    input  logic [7:0]         image_pixel,

    // Pass control
    input  logic               lane_load,
    input  logic               lane_live,
    input  logic               lane_mul,
    input  logic               lane_first,
    input  logic               lane_copy,
    input  logic               lane_check,
    input  logic signed [26:0] bound,

    // Thresholds
    input  logic               boundary,
    input  logic               prunable,
    input  logic [26:0]        thr,
    input  logic               thr_valid,

    // Results
    output logic [25:0]        snap_acc,
    output logic               snap_live,
    output logic               dead
);

    logic        live;
    logic        pruned;
    logic        done_live;
    logic        mul_run;
    logic        acc_run;
    logic        armed;
    logic        prune_hit;
    logic [15:0] product;
    logic [25:0] acc;
    logic [26:0] thr_q;
    logic        product_clk;
    logic        acc_clk;
    logic        snap_clk;
    logic        thr_clk;

    assign mul_run = lane_mul && live && !pruned;
    assign dead    = !live || pruned;

    // Clock gates
    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (mul_run),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_run),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (lane_copy),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    clock_gate u_thr_gate (
        .clk         (clk),
        .enable      (boundary),
        .test_enable (scan_en),
        .gated_clk   (thr_clk)
    );

    // Pass state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live      <= 1'b0;
            pruned    <= 1'b0;
            done_live <= 1'b0;
            acc_run   <= 1'b0;
        end else begin
            acc_run <= mul_run;
            if (lane_load) begin
                live      <= lane_live;
                pruned    <= 1'b0;
                done_live <= live && !pruned;
            end else if (lane_check && armed && prune_hit) begin
                pruned <= 1'b1;
            end
        end
    end

    // Multiply
    always_ff @(posedge product_clk) begin
        product <= {8'd0, tmpl_pixel} * {8'd0, image_pixel};
    end

    // Accumulate
    always_ff @(posedge acc_clk) begin
        if (lane_first) begin
            acc <= {10'd0, product};
        end else begin
            acc <= acc + {10'd0, product};
        end
    end

    // Prune compare
    assign prune_hit = $signed({2'd0, acc}) + 28'(bound) < $signed({1'b0, thr_q});

    // Snapshot
    always_ff @(posedge snap_clk) begin
        snap_acc <= acc;
    end

    always_ff @(posedge snap_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_live <= 1'b0;
        end else begin
            snap_live <= done_live;
        end
    end

    // Threshold for the running pass
    always_ff @(posedge thr_clk) begin
        thr_q <= thr;
    end

    always_ff @(posedge thr_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= thr_valid && prunable;
        end
    end

endmodule
