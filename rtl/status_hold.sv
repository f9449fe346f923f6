// Status output hold

module status_hold (
    input  logic clk,
    input  logic rst_n,
    input  logic source,
    output logic pin
);

    logic [2:0] hold_count;

    // Follow the source only after eight cycles at the last value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin        <= 1'b0;
            hold_count <= 3'd0;
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end else if (source != pin) begin
            pin        <= source;
            hold_count <= 3'd7;
        end
    end

endmodule
