// Scorer stand-in

// Keeps to the pass boundary protocol with a fixed scoring time, takes the
// thresholds from a table, and keeps as best the largest accumulator of the
// coarse search, so that the testbench can predict the refinement passes.
module scorer #(
    parameter int LANES = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               boundary,
    output logic               ready,
    input  logic               snap_present,
    input  logic [LANES*26-1:0] snap_acc,
    input  logic [LANES-1:0]   snap_live,
    input  logic [4:0]         snap_tmpl,
    input  logic [5:0]         snap_x0,
    input  logic [5:0]         snap_y,
    input  logic               snap_refine,
    input  logic               snap_first,
    input  logic [LANES*18-1:0] stats_sum,
    input  logic [LANES*26-1:0] stats_energy,
    input  logic               next_present,
    input  logic [4:0]         next_tmpl,
    input  logic               next_prunable,
    output logic [LANES*27-1:0] thr,
    output logic [LANES-1:0]   thr_valid,
    output logic [4:0]         tstat_index_a,
    input  logic [17:0]        tstat_sum_a,
    input  logic [25:0]        tstat_energy_a,
    output logic [4:0]         tstat_index_b,
    input  logic [17:0]        tstat_sum_b,
    input  logic [25:0]        tstat_energy_b,
    input  logic               search_start,
    input  logic [4:0]         init_x,
    input  logic [4:0]         init_y,
    input  logic [4:0]         init_tmpl,
    output logic [15:0]        best_q,
    output logic [5:0]         best_x,
    output logic [5:0]         best_y,
    output logic [4:0]         best_tmpl,
    output logic               refine_score_valid,
    output logic [15:0]        refine_score_q,
    output logic [5:0]         refine_score_x,
    output logic [5:0]         refine_score_y,
    output logic [4:0]         refine_score_tmpl,
    input  logic               refine_div_request,
    input  logic [16:0]        refine_div_dividend,
    input  logic [16:0]        refine_div_divisor,
    output logic               refine_div_done,
    output logic [6:0]         refine_div_quotient
);

    assign refine_score_valid  = 1'b0;
    assign refine_score_q      = 16'd0;
    assign refine_score_x      = 6'd0;
    assign refine_score_y      = 6'd0;
    assign refine_score_tmpl   = 5'd0;
    assign refine_div_done     = 1'b0;
    assign refine_div_quotient = 7'd0;

    logic [27:0] thr_table [16384];
    int          score_cycles;
    int          countdown;
    int          boundaries;
    logic [26:0] best_acc;
    logic        best_any;
    logic [25:0] held_acc [LANES];
    logic [LANES-1:0] held_live;
    logic [5:0]  held_x0;
    logic [5:0]  held_y;
    logic [4:0]  held_tmpl;
    logic        held_refine;
    string       directory;

    initial begin
        if (!$value$plusargs("score_cycles=%d", score_cycles)) begin
            score_cycles = 300;
        end
        if ($value$plusargs("dir=%s", directory)) begin
            $readmemh({directory, "/thr.hex"}, thr_table);
        end
    end

    assign tstat_index_a = 5'd0;
    assign tstat_index_b = 5'd0;

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            thr[k*27 +: 27] = thr_table[boundaries * LANES + k][26:0];
            thr_valid[k]    = thr_table[boundaries * LANES + k][27];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready      <= 1'b1;
            countdown  <= 0;
            boundaries <= 0;
            best_q     <= 16'd0;
            best_x     <= 6'd0;
            best_y     <= 6'd0;
            best_tmpl  <= 5'd0;
            best_acc   <= 27'd0;
            best_any   <= 1'b0;
        end else begin
            if (search_start) begin
                best_q     <= 16'd0;
                best_x     <= {1'b0, init_x};
                best_y     <= {1'b0, init_y};
                best_tmpl  <= init_tmpl;
                best_any   <= 1'b0;
                boundaries <= 0;
            end
            if (boundary) begin
                boundaries <= boundaries + 1;
                if (snap_present) begin
                    ready     <= 1'b0;
                    countdown <= score_cycles;
                    for (int k = 0; k < LANES; k++) begin
                        held_acc[k] <= snap_acc[k*26 +: 26];
                    end
                    held_live   <= snap_live;
                    held_x0     <= snap_x0;
                    held_y      <= snap_y;
                    held_tmpl   <= snap_tmpl;
                    held_refine <= snap_refine;
                end
            end else if (!ready) begin
                if (countdown <= 1) begin
                    ready <= 1'b1;
                    if (!held_refine) begin
                        automatic logic        any   = best_any;
                        automatic logic [26:0] value = best_acc;
                        for (int k = 0; k < LANES; k++) begin
                            if (held_live[k] && (!any || {1'b0, held_acc[k]} > value)) begin
                                any       = 1'b1;
                                value     = {1'b0, held_acc[k]};
                                best_x    <= held_x0 + 6'(k);
                                best_y    <= held_y;
                                best_tmpl <= held_tmpl;
                                best_q    <= held_acc[k][25:10];
                            end
                        end
                        best_any <= any;
                        best_acc <= value;
                    end
                end else begin
                    countdown <= countdown - 1;
                end
            end
        end
    end

endmodule
