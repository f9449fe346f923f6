// Memory BIST controller, March C-

module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    // Handshake with the TAP
    input  logic       bist_request,
    output logic       bist_acknowledge,

    // Broadcast to the collars
    output logic       bist_en,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_pattern,
    output logic       bist_clear,
    output logic       check_en,
    output logic       check_expect,
    output logic [8:0] check_addr,

    // Run state
    output logic       bist_running,
    output logic       bist_running_next,
    output logic       bist_done
);

    typedef enum logic [1:0] {
        IDLE,
        ENTRY,
        MARCH,
        EXIT
    } state_t;

    state_t     state;
    logic [2:0] guard_count;
    logic       request_sync;
    logic       start;

    // March pointer
    logic [2:0] element;
    logic [8:0] address;
    logic       second_op;
    logic       two_ops;
    logic       descending;
    logic       op_write;
    logic       last_address;
    logic       last_op;

    // Read check pipeline
    logic       read_d1;
    logic       expect_d1;
    logic [8:0] addr_d1;

    // Reset to a raised request so that a handshake left open by rst_n cannot start a run
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (bist_request),
        .data_out (request_sync)
    );

    // Acknowledge follows the request, four-phase. A request that starts a run is acknowledged a
    // cycle after bist_done falls, so that the TAP sees done low before it sees the acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_acknowledge <= 1'b1;
        end else begin
            bist_acknowledge <= request_sync && !start;
        end
    end

    // Start on a new request, ignore it while a run is active
    assign start = request_sync && !bist_acknowledge && (state == IDLE);

    // The run flag's next value. The capture path decides a completing frame on it, so that the
    // capture path and the search controller see the run start in the same cycle.
    assign bist_running_next = start || (bist_running && !(state == EXIT && guard_count == 3'd4));

    // Decode the March element
    assign two_ops      = (element != 3'd0) && (element != 3'd5);
    assign descending   = (element >= 3'd3);
    assign op_write     = (element == 3'd0) || (two_ops && second_op);
    assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
    assign last_op      = (element == 3'd5) && (address == 9'd0);

    // Sequence the run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            guard_count  <= 3'd0;
            bist_en      <= 1'b0;
            bist_running <= 1'b0;
            bist_done    <= 1'b0;
            bist_clear   <= 1'b0;
            element      <= 3'd0;
            address      <= 9'd0;
            second_op    <= 1'b0;
        end else begin
            bist_clear   <= 1'b0;
            bist_running <= bist_running_next;
            case (state)
                IDLE: begin
                    if (start) begin
                        state        <= ENTRY;
                        guard_count  <= 3'd0;
                        bist_done    <= 1'b0;
                        bist_clear   <= 1'b1;
                        element      <= 3'd0;
                        address      <= 9'd0;
                        second_op    <= 1'b0;
                    end
                end

                // Raise A_BIST_EN two idle cycles after the functional side is blocked,
                // then wait two more before the first access
                ENTRY: begin
                    guard_count <= guard_count + 3'd1;
                    if (guard_count == 3'd1) begin
                        bist_en <= 1'b1;
                    end
                    if (guard_count == 3'd2) begin
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    if (two_ops && !second_op) begin
                        second_op <= 1'b1;
                    end else if (last_op) begin
                        state       <= EXIT;
                        guard_count <= 3'd0;
                    end else if (last_address) begin
                        second_op <= 1'b0;
                        element   <= element + 3'd1;
                        address   <= (element >= 3'd2) ? 9'd511 : 9'd0;
                    end else begin
                        second_op <= 1'b0;
                        address   <= descending ? address - 9'd1 : address + 9'd1;
                    end
                end

                // Drop A_BIST_EN two idle cycles after the last read,
                // and release the functional side two cycles later
                EXIT: begin
                    guard_count <= guard_count + 3'd1;
                    if (guard_count == 3'd2) begin
                        bist_en <= 1'b0;
                    end
                    if (guard_count == 3'd4) begin
                        state        <= IDLE;
                        bist_done    <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Register the access one cycle behind the pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men     <= 1'b0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= 9'd0;
            bist_pattern <= 1'b0;
        end else begin
            bist_men     <= (state == MARCH);
            bist_wen     <= (state == MARCH) && op_write;
            bist_ren     <= (state == MARCH) && !op_write;
            bist_addr    <= address;
            bist_pattern <= op_write ? element[0] : !element[0];
        end
    end

    // Check each read two cycles after it, when the collar has registered A_DOUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_d1      <= 1'b0;
            expect_d1    <= 1'b0;
            addr_d1      <= 9'd0;
            check_en     <= 1'b0;
            check_expect <= 1'b0;
            check_addr   <= 9'd0;
        end else begin
            read_d1      <= bist_men && bist_ren;
            expect_d1    <= bist_pattern;
            addr_d1      <= bist_addr;
            check_en     <= read_d1;
            check_expect <= expect_d1;
            check_addr   <= addr_d1;
        end
    end

endmodule
