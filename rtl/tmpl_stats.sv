// Template statistics

module tmpl_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Host write
    input  logic        stat_wr,
    input  logic [4:0]  stat_index,
    input  logic [17:0] stat_sum,
    input  logic [25:0] stat_energy,

    // Scorer reads
    input  logic [4:0]  index_a,
    output logic [17:0] sum_a,
    output logic [25:0] energy_a,
    input  logic [4:0]  index_b,
    output logic [17:0] sum_b,
    output logic [25:0] energy_b,

    // Template path read
    input  logic [4:0]  index_c,
    output logic [17:0] sum_c
);

    logic [43:0] entries [32];
    logic [43:0] entry_a;
    logic [43:0] entry_b;

    // The template path needs only the sum, and synthesis drops the rest
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] entry_c;
    /* verilator lint_on UNUSEDSIGNAL */

    // Read through two levels of 4:1 and one 2:1 selection, which maps onto
    // the kit's four-input multiplexers far better than one 32:1 index.
    function automatic logic [43:0] read_entry(input logic [4:0] index);
        logic [43:0] quarter [8];
        logic [43:0] half    [2];
        for (int g = 0; g < 8; g++) begin
            case (index[1:0])
                2'd0:    quarter[g] = entries[4*g];
                2'd1:    quarter[g] = entries[4*g+1];
                2'd2:    quarter[g] = entries[4*g+2];
                default: quarter[g] = entries[4*g+3];
            endcase
        end
        for (int g = 0; g < 2; g++) begin
            case (index[3:2])
                2'd0:    half[g] = quarter[4*g];
                2'd1:    half[g] = quarter[4*g+1];
                2'd2:    half[g] = quarter[4*g+2];
                default: half[g] = quarter[4*g+3];
            endcase
        end
        return index[4] ? half[1] : half[0];
    endfunction

    // Entries are written only by the host, so each one gets its own clock gate
    // instead of a hold multiplexer.
    for (genvar e = 0; e < 32; e++) begin : g_entry
        logic        entry_clk;
        logic [17:0] sum_q;
        logic [25:0] energy_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (stat_wr && stat_index == 5'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                sum_q    <= 18'd0;
                energy_q <= 26'd0;
            end else begin
                sum_q    <= stat_sum;
                energy_q <= stat_energy;
            end
        end

        assign entries[e] = {sum_q, energy_q};
    end

    assign entry_a  = read_entry(index_a);
    assign entry_b  = read_entry(index_b);
    assign entry_c  = read_entry(index_c);
    assign sum_a    = entry_a[43:26];
    assign energy_a = entry_a[25:0];
    assign sum_b    = entry_b[43:26];
    assign energy_b = entry_b[25:0];
    assign sum_c    = entry_c[43:26];

endmodule
