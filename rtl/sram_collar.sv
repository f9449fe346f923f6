// SRAM collar

module sram_collar (
    input  logic        clk,
    input  logic        rst_n,

    // Functional port
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bit_mask,
    output logic [63:0] rdata,

    // Self-test port
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_pattern,
    input  logic        bist_clear,
    input  logic        check_en,
    input  logic        check_expect,
    input  logic [8:0]  check_addr,
    output logic        fail,
    output logic [8:0]  fail_address
);

    logic [63:0] dout;
    logic [63:0] dout_q;
    logic        mismatch;

    sram_512x64 u_sram (
        .clk           (clk),
        .men           (men),
        .wen           (wen),
        .ren           (ren),
        .addr          (addr),
        .din           (din),
        .bit_mask      (bit_mask),
        .dout          (dout),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      ({64{bist_pattern}}),
        .bist_bit_mask ({64{1'b1}})
    );

    // Register the data beside the macro pins
    always_ff @(posedge clk) begin
        dout_q <= dout;
    end

    assign rdata = dout_q;

    // Compare against the expected all-zero or all-one word
    assign mismatch = check_expect ? !(&dout_q) : (|dout_q);

    // Keep the first failing address until the next run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail         <= 1'b0;
            fail_address <= 9'd0;
        end else if (bist_clear) begin
            fail         <= 1'b0;
            fail_address <= 9'd0;
        end else if (check_en && mismatch && !fail) begin
            fail         <= 1'b1;
            fail_address <= check_addr;
        end
    end

endmodule
