// JTAG TAP controller

module jtag_tap (
    input  logic        jtag_tck,
    input  logic        jtag_trst_n,
    input  logic        test_mode,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    output logic        jtag_tdo,

    // Self-test handshake and results, from the clk domain
    output logic        bist_request,
    input  logic        bist_acknowledge,
    input  logic        bist_done,
    input  logic        bist_running,
    input  logic        bist_fail,
    input  logic [9:0]  bist_sram_fail,
    input  logic [89:0] bist_fail_address
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1F1E_0001;

    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_START  = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam int STATUS_BITS = 103;

    typedef enum logic [3:0] {
        EXIT2_DR         = 4'h0,
        EXIT1_DR         = 4'h1,
        SHIFT_DR         = 4'h2,
        PAUSE_DR         = 4'h3,
        SELECT_IR_SCAN   = 4'h4,
        UPDATE_DR        = 4'h5,
        CAPTURE_DR       = 4'h6,
        SELECT_DR_SCAN   = 4'h7,
        EXIT2_IR         = 4'h8,
        EXIT1_IR         = 4'h9,
        SHIFT_IR         = 4'hA,
        PAUSE_IR         = 4'hB,
        RUN_TEST_IDLE    = 4'hC,
        UPDATE_IR        = 4'hD,
        CAPTURE_IR       = 4'hE,
        TEST_LOGIC_RESET = 4'hF
    } tap_state_t;

    tap_state_t             state;
    tap_state_t             state_next;
    logic                   tap_rst_n;
    logic [3:0]             ir_shift;
    logic [3:0]             ir;
    logic [STATUS_BITS-1:0] dr_shift;
    logic [STATUS_BITS-1:0] dr_shifted;
    logic [STATUS_BITS-1:0] status_word;
    logic                   acknowledge_sync;
    logic                   done_sync;
    logic                   running_sync;
    logic                   results_stale;
    logic                   results_valid;
    logic                   request_new;

    // Hold the TAP in reset during scan test
    assign tap_rst_n = jtag_trst_n && !test_mode;

    // Controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            ir_shift <= IR_IDCODE;
            ir       <= IR_IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: ir       <= IR_IDCODE;
                CAPTURE_IR:       ir_shift <= 4'b0001;
                SHIFT_IR:         ir_shift <= {jtag_tdi, ir_shift[3:1]};
                UPDATE_IR:        ir       <= ir_shift;
                default:          ;
            endcase
        end
    end

    // Synchronize the self-test state into jtag_tck
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (jtag_tck),
        .rst_n    (tap_rst_n),
        .data_in  (bist_acknowledge),
        .data_out (acknowledge_sync)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_running_sync (
        .clk      (jtag_tck),
        .rst_n    (tap_rst_n),
        .data_in  (bist_running),
        .data_out (running_sync)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_done_sync (
        .clk      (jtag_tck),
        .rst_n    (tap_rst_n),
        .data_in  (bist_done),
        .data_out (done_sync)
    );

    // Request a run at Update-IR, four-phase with the acknowledge
    assign request_new = (state == UPDATE_IR) && (ir_shift == IR_MBIST_START) && !bist_request && !acknowledge_sync;

    always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            bist_request <= 1'b0;
        end else if (request_new) begin
            bist_request <= 1'b1;
        end else if (acknowledge_sync) begin
            bist_request <= 1'b0;
        end
    end

    // Ignore the previous run's done until the request is acknowledged. The clk side clears done
    // a cycle before it raises the acknowledge, so done_sync has fallen by the time acknowledge_sync
    // rises, or, with jtag_tck stopped for the whole run, already holds the new run's done.
    always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            results_stale <= 1'b0;
        end else if (request_new) begin
            results_stale <= 1'b1;
        end else if (acknowledge_sync) begin
            results_stale <= 1'b0;
        end
    end

    // Take the clk-domain results only while they are held by done
    assign results_valid = done_sync && !results_stale;

    assign status_word = results_valid ? {bist_fail_address, bist_sram_fail, bist_fail, running_sync, 1'b1}
                                       : {{(STATUS_BITS - 2){1'b0}}, running_sync, 1'b0};

    // Data registers share one shift register, and TDI enters at the selected length
    always_comb begin
        dr_shifted = {1'b0, dr_shift[STATUS_BITS-1:1]};
        case (ir)
            IR_IDCODE:       dr_shifted[31]            = jtag_tdi;
            IR_MBIST_STATUS: dr_shifted[STATUS_BITS-1] = jtag_tdi;
            default:         dr_shifted[0]             = jtag_tdi;
        endcase
    end

    always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (ir)
                IR_IDCODE:       dr_shift <= {{(STATUS_BITS - 32){1'b0}}, IDCODE_VALUE};
                IR_MBIST_STATUS: dr_shift <= status_word;
                default:         dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // Launch TDO on the falling edge from a register at the pad
    always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            jtag_tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            jtag_tdo <= dr_shift[0];
        end else if (state == SHIFT_IR) begin
            jtag_tdo <= ir_shift[0];
        end else begin
            jtag_tdo <= 1'b0;
        end
    end

endmodule
