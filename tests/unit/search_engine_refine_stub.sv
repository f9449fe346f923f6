// Refinement stand-in

// Answers a fit a few cycles later with offsets made from the centre, which
// the testbench recomputes.
module refine (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic [5:0] centre_x,
    input  logic [5:0] centre_y,
    input  logic [4:0] centre_tmpl,
    input  logic [4:0] t_first,
    input  logic [4:0] t_last,
    input  logic        score_valid,
    input  logic [15:0] score_q,
    input  logic [5:0]  score_x,
    input  logic [5:0]  score_y,
    input  logic [4:0]  score_tmpl,
    output logic        div_request,
    output logic [16:0] div_dividend,
    output logic [16:0] div_divisor,
    input  logic        div_done,
    input  logic [6:0]  div_quotient,
    input  logic       fit,
    output logic       done,
    output logic [8:0] dx,
    output logic [8:0] dy,
    output logic [8:0] da,
    output logic [5:0] flags
);

    assign div_request  = 1'b0;
    assign div_dividend = 17'd0;
    assign div_divisor  = 17'd0;

    logic [2:0] delay;
    logic       started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay   <= 3'd0;
            done    <= 1'b0;
            started <= 1'b0;
            dx      <= 9'd0;
            dy      <= 9'd0;
            da      <= 9'd0;
            flags   <= 6'd0;
        end else begin
            done  <= 1'b0;
            delay <= {delay[1:0], fit && started};
            if (start) begin
                started <= 1'b1;
                dx      <= 9'(centre_x) - 9'd3;
                dy      <= 9'd100 - 9'(centre_y);
                da      <= 9'(centre_tmpl) ^ 9'(t_first) ^ 9'(t_last);
                flags   <= centre_x ^ centre_y;
            end
            if (delay[2]) begin
                done    <= 1'b1;
                started <= 1'b0;
            end
        end
    end

endmodule
