// Image path

module image_path #(
    parameter int LANES = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               flush,

    // Row load
    input  logic               load_go,
    input  logic               load_buffer,
    input  logic [5:0]         load_row,
    input  logic [4:0]         load_x0,
    output logic               load_done,
    output logic               load_idle,

    // Feed
    input  logic               feed_step,
    input  logic               feed_buffer,
    output logic [LANES*8-1:0] window,
    output logic [7:0]         window_far,

    // ROI SRAM
    output logic               roi_rd_en,
    output logic [8:0]         roi_rd_addr,
    input  logic [63:0]        roi_rd_data
);

    // A row buffer holds the words from the group's first column on, enough
    // for LANES windows and a start anywhere inside the first word.
    localparam int WORDS = (LANES + 45) / 8;
    localparam int BITS  = WORDS * 64;

    logic             loading;
    logic             target;
    logic [5:0]       row;
    logic [3:0]       column;
    logic [3:0]       issued;
    logic [3:0]       arrived;
    logic [2:0]       align;
    logic             read_valid;
    logic             read_zero;
    logic [2:0]       flight;
    logic [2:0]       flight_zero;
    logic             word_in;
    logic             byte_in;
    logic [1:0]       feed_delay;
    logic [1:0]       buffer_delay;
    logic             feed_now;
    logic             feed_from;
    logic [63:0]      word;
    logic [LANES*8-1:0] row_bottom [2];
    logic [7:0]         row_far    [2];

    assign load_idle = !loading;
    assign word_in   = flight[2];
    assign byte_in   = loading && arrived == 4'(WORDS) && align != 3'd0;
    assign feed_now  = feed_delay[1];
    assign feed_from = buffer_delay[1];
    assign word      = flight_zero[2] ? 64'd0 : roi_rd_data;

    // Sequence the row load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading    <= 1'b0;
            load_done  <= 1'b0;
            target     <= 1'b0;
            issued     <= 4'd0;
            arrived    <= 4'd0;
            align      <= 3'd0;
            read_valid <= 1'b0;
            read_zero  <= 1'b0;
            roi_rd_en  <= 1'b0;
        end else if (flush) begin
            loading    <= 1'b0;
            load_done  <= 1'b0;
            read_valid <= 1'b0;
            roi_rd_en  <= 1'b0;
        end else begin
            load_done  <= 1'b0;
            read_valid <= 1'b0;
            roi_rd_en  <= 1'b0;
            if (load_go) begin
                loading <= 1'b1;
                target  <= load_buffer;
                issued  <= 4'd0;
                arrived <= 4'd0;
                align   <= load_x0[2:0];
            end else if (loading) begin
                if (issued != 4'(WORDS)) begin
                    read_valid <= 1'b1;
                    read_zero  <= column[3];
                    roi_rd_en  <= !column[3];
                    issued     <= issued + 4'd1;
                end
                if (word_in) begin
                    arrived <= arrived + 4'd1;
                end
                if (byte_in) begin
                    align <= align - 3'd1;
                end
                if (arrived == 4'(WORDS) && align == 3'd0) begin
                    loading   <= 1'b0;
                    load_done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_go) begin
            row    <= load_row;
            column <= {2'd0, load_x0[4:3]};
        end else if (loading && issued != 4'(WORDS)) begin
            column <= column + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (loading && issued != 4'(WORDS)) begin
            roi_rd_addr <= {row, column[2:0]};
        end
    end

    // Track reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight      <= 3'd0;
            flight_zero <= 3'd0;
        end else if (flush) begin
            flight      <= 3'd0;
            flight_zero <= 3'd0;
        end else begin
            flight      <= {flight[1:0], read_valid};
            flight_zero <= {flight_zero[1:0], read_zero};
        end
    end

    // Delay the feed to line up with the template broadcast
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_delay   <= 2'd0;
            buffer_delay <= 2'd0;
        end else if (flush) begin
            feed_delay   <= 2'd0;
        end else begin
            feed_delay   <= {feed_delay[0], feed_step};
            buffer_delay <= {buffer_delay[0], feed_buffer};
        end
    end

    // Row buffers
    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic            buffer_clk;
        logic            take_word;
        logic [BITS-1:0] row_buffer;

        assign take_word = word_in && target == 1'(b);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (take_word || (byte_in && target == 1'(b)) || (feed_now && feed_from == 1'(b))),
            .test_enable (scan_en),
            .gated_clk   (buffer_clk)
        );

        // Words enter at the top, single bytes leave at the bottom with zero fill
        always_ff @(posedge buffer_clk) begin
            if (take_word) begin
                row_buffer <= {word, row_buffer[BITS-1:64]};
            end else begin
                row_buffer <= {8'd0, row_buffer[BITS-1:8]};
            end
        end

        assign row_bottom[b] = row_buffer[LANES*8-1:0];
        assign row_far[b]    = row_buffer[263:256];
    end

    // Window register
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (feed_now),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (feed_from) begin
            window     <= row_bottom[1];
            window_far <= row_far[1];
        end else begin
            window     <= row_bottom[0];
            window_far <= row_far[0];
        end
    end

    // Never feed a buffer that is being loaded
    feed_apart: assert property (@(posedge clk) disable iff (!rst_n) !(feed_now && loading && feed_from == target && (word_in || byte_in)));

endmodule
