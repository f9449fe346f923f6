// Pixel capture

module pix_capture (
    // Pixel side
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic [7:0]  pix_data,
    input  logic        pix_lval,
    input  logic        pix_fval,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        capture_en,
    input  logic [11:0] roi_held_x,
    input  logic [11:0] roi_held_y,
    input  logic        roi_request,
    output logic        roi_acknowledge,
    input  logic        bist_running,
    input  logic        bist_running_next,
    output logic        word_wr_en,
    output logic [8:0]  word_wr_addr,
    output logic [63:0] word_wr_data,
    output logic        frame_begin,
    output logic        frame_complete,
    output logic        frame_abort
);

    // Pixel side state
    logic [7:0]  data_q;
    logic        lval_q;
    logic        fval_q;
    logic        lval_prev;
    logic        fval_prev;
    logic        capture_en_pix;
    logic        bist_pix;
    logic        roi_request_sync;
    logic        roi_taken;
    logic [11:0] roi_x_pix;
    logic [11:0] roi_y_pix;
    logic [11:0] roi_x_frame;
    logic [11:0] roi_y_frame;
    logic [11:0] roi_x_use;
    logic [11:0] roi_y_use;
    logic        capturing;
    logic        arm;
    logic        frame_open;
    logic        first_pixel;
    logic        line_open;
    logic        line_end;
    logic        roi_line;
    logic [12:0] column_count;
    logic [12:0] column;
    logic [12:0] line_count;
    logic [6:0]  roi_pixels;
    logic [6:0]  pixel_index;
    logic [5:0]  roi_lines;
    logic        take;
    logic [55:0] packer;
    logic [63:0] word_data;
    logic [8:0]  word_addr;
    logic        word_toggle;
    logic        begin_toggle;
    logic        complete_toggle;
    logic        abort_toggle;

    // Core side state
    logic        word_toggle_sync;
    logic        word_toggle_seen;
    logic [2:0]  frame_toggle_sync;
    logic [2:0]  frame_toggle_seen;
    logic [2:0]  frame_event;
    logic        begin_d;
    logic        complete_d;
    logic        abort_d;

    // Register the pads, with frame valid reset high so that a release in mid-frame does not arm
    always_ff @(posedge pix_clk) begin
        data_q <= pix_data;
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            lval_q    <= 1'b0;
            fval_q    <= 1'b1;
            lval_prev <= 1'b0;
            fval_prev <= 1'b1;
        end else begin
            lval_q    <= pix_lval;
            fval_q    <= pix_fval;
            lval_prev <= lval_q;
            fval_prev <= fval_q;
        end
    end

    // Bring the host settings into pix_clk
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_capture_en_sync (
        .clk      (pix_clk),
        .rst_n    (pix_rst_n),
        .data_in  (capture_en),
        .data_out (capture_en_pix)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_bist_sync (
        .clk      (pix_clk),
        .rst_n    (pix_rst_n),
        .data_in  (bist_running),
        .data_out (bist_pix)
    );

    // Cross the origin request toggle
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_roi_request_sync (
        .clk      (pix_clk),
        .rst_n    (pix_rst_n),
        .data_in  (roi_request),
        .data_out (roi_request_sync)
    );

    // Take the held origin whole as the toggle changes, and acknowledge it in the same edge
    assign roi_taken = roi_request_sync != roi_acknowledge;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            roi_acknowledge <= 1'b0;
        end else begin
            roi_acknowledge <= roi_request_sync;
        end
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            roi_x_pix <= 12'd0;
            roi_y_pix <= 12'd0;
        end else if (roi_taken) begin
            roi_x_pix <= roi_held_x;
            roi_y_pix <= roi_held_y;
        end
    end

    // Arm on a rising frame valid while enabled and the self-test is idle
    assign arm        = fval_q && !fval_prev && capture_en_pix && !bist_pix && !capturing;
    assign frame_open = capturing || arm;

    // Take the origin at the frame start and hold it to the frame end
    assign roi_x_use = capturing ? roi_x_frame : roi_x_pix;
    assign roi_y_use = capturing ? roi_y_frame : roi_y_pix;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            roi_x_frame <= 12'd0;
            roi_y_frame <= 12'd0;
        end else if (!capturing) begin
            roi_x_frame <= roi_x_pix;
            roi_y_frame <= roi_y_pix;
        end
    end

    // Locate the pixel in the ROI
    assign first_pixel = lval_q && !lval_prev && frame_open;
    assign line_end    = line_open && !lval_q;
    assign column      = first_pixel ? 13'd0 : column_count;
    assign pixel_index = first_pixel ? 7'd0 : roi_pixels;
    assign roi_line    = (line_count >= {1'b0, roi_y_use});
    assign take        = lval_q && (first_pixel || line_open) && roi_line
                         && (column >= {1'b0, roi_x_use}) && !pixel_index[6];

    // Count columns and ROI pixels of the line
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            line_open    <= 1'b0;
            column_count <= 13'd0;
            roi_pixels   <= 7'd0;
        end else if (first_pixel) begin
            line_open    <= 1'b1;
            column_count <= 13'd1;
            roi_pixels   <= {6'd0, take};
        end else if (line_end || !frame_open) begin
            line_open    <= 1'b0;
            roi_pixels   <= 7'd0;
        end else if (line_open) begin
            if (column_count != 13'h1FFF) begin
                column_count <= column_count + 13'd1;
            end
            if (take) begin
                roi_pixels <= roi_pixels + 7'd1;
            end
        end
    end

    // Pack eight pixels into a word, byte x mod 8 at bits 8 * (x mod 8) + 7 down to 8 * (x mod 8)
    always_ff @(posedge pix_clk) begin
        if (take) begin
            packer <= {data_q, packer[55:8]};
        end
    end

    always_ff @(posedge pix_clk) begin
        if (take && pixel_index[2:0] == 3'd7) begin
            word_data <= {data_q, packer};
            word_addr <= {roi_lines, pixel_index[5:3]};
        end
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            word_toggle <= 1'b0;
        end else if (take && pixel_index[2:0] == 3'd7) begin
            word_toggle <= !word_toggle;
        end
    end

    // Track the frame and count its lines, which are zero between frames
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            capturing       <= 1'b0;
            line_count      <= 13'd0;
            roi_lines       <= 6'd0;
            begin_toggle    <= 1'b0;
            complete_toggle <= 1'b0;
            abort_toggle    <= 1'b0;
        end else if (arm) begin
            capturing    <= 1'b1;
            begin_toggle <= !begin_toggle;
        end else if (capturing) begin
            if (line_end && roi_line && roi_pixels[6] && roi_lines == 6'd63) begin
                capturing       <= 1'b0;
                line_count      <= 13'd0;
                roi_lines       <= 6'd0;
                complete_toggle <= !complete_toggle;
            end else if ((line_end && roi_line && !roi_pixels[6]) || !fval_q || !capture_en_pix || bist_pix) begin
                capturing    <= 1'b0;
                line_count   <= 13'd0;
                roi_lines    <= 6'd0;
                abort_toggle <= !abort_toggle;
            end else if (line_end) begin
                if (line_count != 13'h1FFF) begin
                    line_count <= line_count + 13'd1;
                end
                if (roi_line) begin
                    roi_lines <= roi_lines + 6'd1;
                end
            end
        end
    end

    // Take each word into clk once its toggle has crossed
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_word_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (word_toggle),
        .data_out (word_toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_toggle_seen <= 1'b0;
            word_wr_en       <= 1'b0;
        end else begin
            word_toggle_seen <= word_toggle_sync;
            word_wr_en       <= word_toggle_sync != word_toggle_seen;
        end
    end

    // Word and address are held in pix_clk for eight pixels, so they are stable here
    always_ff @(posedge clk) begin
        if (word_toggle_sync != word_toggle_seen) begin
            word_wr_addr <= word_addr;
            word_wr_data <= word_data;
        end
    end

    // Frame events
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_begin_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (begin_toggle),
        .data_out (frame_toggle_sync[0])
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_complete_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (complete_toggle),
        .data_out (frame_toggle_sync[1])
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_abort_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (abort_toggle),
        .data_out (frame_toggle_sync[2])
    );

    assign frame_event = frame_toggle_sync ^ frame_toggle_seen;

    // Delay the events one more cycle so that they trail the frame's last word
    // even when its toggle resolves a cycle late. A completion is discarded when the
    // self-test runs in the cycle that the search controller takes it, which is the
    // run flag's next value here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_toggle_seen <= 3'b000;
            begin_d           <= 1'b0;
            complete_d        <= 1'b0;
            abort_d           <= 1'b0;
            frame_begin       <= 1'b0;
            frame_complete    <= 1'b0;
            frame_abort       <= 1'b0;
        end else begin
            frame_toggle_seen <= frame_toggle_sync;
            begin_d           <= frame_event[0];
            complete_d        <= frame_event[1];
            abort_d           <= frame_event[2];
            frame_begin       <= begin_d;
            frame_complete    <= complete_d && !bist_running_next;
            frame_abort       <= abort_d || (complete_d && bist_running_next);
        end
    end

endmodule
