// Template path

module tmpl_path (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               flush,

    // Word fetch
    input  logic               fetch_go,
    input  logic [11:0]        fetch_addr,
    output logic               word_ready,
    output logic               slot_free,

    // Template SRAM
    output logic               tmpl_rd_en,
    output logic [11:0]        tmpl_rd_addr,
    input  logic [63:0]        tmpl_rd_data,

    // Template pixel sum
    output logic [4:0]         stat_index,
    input  logic [17:0]        stat_sum,

    // Serializer steps
    input  logic               ser_step,
    input  logic               ser_load,
    input  logic               ser_first,
    input  logic               ser_row_end,

    // Broadcast
    output logic [7:0]         broadcast,
    output logic signed [26:0] bound
);

    logic        read_first;
    logic [2:0]  flight;
    logic        word_valid;
    logic [63:0] word;
    logic [17:0] sum_fetch;
    logic [17:0] sum_pass;
    logic [63:0] ser;
    logic        ser_clk;
    logic        pixel_step;
    logic        pixel_first;
    logic        pixel_row_end;
    logic        rest_row_end;
    logic [7:0]  broadcast_early;
    logic signed [18:0] rest;
    logic signed [26:0] bound_early;

    assign slot_free  = !word_valid && !tmpl_rd_en && flight == 3'd0;
    assign word_ready = word_valid;
    assign stat_index = tmpl_rd_addr[11:7];

    // Issue the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_rd_en <= 1'b0;
            read_first <= 1'b0;
        end else begin
            tmpl_rd_en <= fetch_go && !flush;
            read_first <= fetch_addr[6:0] == 7'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_go) begin
            tmpl_rd_addr <= fetch_addr;
        end
    end

    // Track reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight <= 3'd0;
        end else if (flush) begin
            flight <= 3'd0;
        end else begin
            flight <= {flight[1:0], tmpl_rd_en};
        end
    end

    // Hold the next word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (flush) begin
            word_valid <= 1'b0;
        end else if (flight[2]) begin
            word_valid <= 1'b1;
        end else if (ser_step && ser_load) begin
            word_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (flight[2]) begin
            word <= tmpl_rd_data;
        end
    end

    // The pixel sum of a pass's template is read with its first word, so it is
    // ready when that word reaches the serializer.
    always_ff @(posedge clk) begin
        if (tmpl_rd_en && read_first) begin
            sum_fetch <= stat_sum;
        end
    end

    always_ff @(posedge clk) begin
        if (ser_step && ser_first) begin
            sum_pass <= sum_fetch;
        end
    end

    // Serialize
    clock_gate u_ser_gate (
        .clk         (clk),
        .enable      (ser_step),
        .test_enable (scan_en),
        .gated_clk   (ser_clk)
    );

    always_ff @(posedge ser_clk) begin
        if (ser_load) begin
            ser <= word;
        end else begin
            ser <= {8'd0, ser[63:8]};
        end
    end

    // Follow the pixel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_step    <= 1'b0;
            pixel_first   <= 1'b0;
            pixel_row_end <= 1'b0;
            rest_row_end  <= 1'b0;
        end else if (flush) begin
            pixel_step    <= 1'b0;
            pixel_first   <= 1'b0;
            pixel_row_end <= 1'b0;
            rest_row_end  <= 1'b0;
        end else begin
            pixel_step    <= ser_step;
            pixel_first   <= ser_step && ser_first;
            pixel_row_end <= ser_step && ser_row_end;
            rest_row_end  <= pixel_row_end;
        end
    end

    // Broadcast in two stages
    always_ff @(posedge clk) begin
        broadcast_early <= ser[7:0];
        broadcast       <= broadcast_early;
    end

    // Remaining template sum
    always_ff @(posedge clk) begin
        if (pixel_first) begin
            rest <= $signed({1'b0, sum_pass}) - $signed({11'd0, ser[7:0]});
        end else if (pixel_step) begin
            rest <= rest - $signed({11'd0, ser[7:0]});
        end
    end

    // Prune bound 255 * R(r), registered again for the lane fan-out
    always_ff @(posedge clk) begin
        if (rest_row_end) begin
            bound_early <= (27'(rest) <<< 8) - 27'(rest);
        end
        bound <= bound_early;
    end

    // Never load a word that has not arrived
    word_present: assert property (@(posedge clk) disable iff (!rst_n) !(ser_step && ser_load && !word_valid));

    // Never overwrite a word that has not been used
    word_kept: assert property (@(posedge clk) disable iff (!rst_n) !(flight[2] && word_valid && !(ser_step && ser_load)));

endmodule
