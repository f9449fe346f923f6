// SPI slave, mode 0

module spi_slave (
    input  logic       clk,
    input  logic       rst_n,

    // SPI pins
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,

    // Register bus
    output logic [7:0] bus_addr,
    output logic       bus_write,
    output logic [7:0] bus_wdata,
    output logic       bus_read,
    input  logic [7:0] bus_rdata,
    output logic       cs_n_sync
);

    localparam logic [7:0] COMMAND_WRITE     = 8'h02;
    localparam logic [7:0] COMMAND_READ      = 8'h03;
    localparam logic [7:0] ADDRESS_TMPL_DATA = 8'h16;

    typedef enum logic [1:0] {
        PHASE_COMMAND,
        PHASE_ADDRESS,
        PHASE_DATA
    } phase_t;

    logic       sclk_sync;
    logic       mosi_sync;
    logic       sclk_prev;
    logic       cs_n_prev;
    logic       sclk_rise;
    logic       sclk_fall;
    logic       transfer_start;
    logic       active;
    phase_t     phase;
    logic [2:0] bit_count;
    logic [7:0] shift_in;
    logic       byte_done;
    logic       write_command;
    logic       read_command;
    logic [7:0] shift_out;
    logic       data_read;

    // Synchronize the pins
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sclk_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_sclk),
        .data_out (sclk_sync)
    );

    // Reset chip select low, so that the slave arms only after it has sampled spi_cs_n high
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_cs_n_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_cs_n),
        .data_out (cs_n_sync)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_mosi_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_mosi),
        .data_out (mosi_sync)
    );

    // Detect edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_prev <= 1'b0;
            cs_n_prev <= 1'b0;
        end else begin
            sclk_prev <= sclk_sync;
            cs_n_prev <= cs_n_sync;
        end
    end

    assign sclk_rise      = sclk_sync && !sclk_prev;
    assign sclk_fall      = !sclk_sync && sclk_prev;
    assign transfer_start = cs_n_prev && !cs_n_sync;

    // Shift in on the rising edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            bit_count <= 3'd0;
            shift_in  <= 8'd0;
            byte_done <= 1'b0;
        end else begin
            byte_done <= 1'b0;
            if (cs_n_sync) begin
                active <= 1'b0;
            end else if (transfer_start) begin
                active    <= 1'b1;
                bit_count <= 3'd0;
            end else if (active && sclk_rise) begin
                shift_in  <= {shift_in[6:0], mosi_sync};
                bit_count <= bit_count + 3'd1;
                byte_done <= (bit_count == 3'd7);
            end
        end
    end

    // Decode command and address, step the address after each data byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= PHASE_COMMAND;
            write_command <= 1'b0;
            read_command  <= 1'b0;
            bus_addr      <= 8'd0;
        end else if (transfer_start) begin
            phase         <= PHASE_COMMAND;
            write_command <= 1'b0;
            read_command  <= 1'b0;
        end else if (byte_done) begin
            case (phase)
                PHASE_COMMAND: begin
                    write_command <= (shift_in == COMMAND_WRITE);
                    read_command  <= (shift_in == COMMAND_READ);
                    phase         <= PHASE_ADDRESS;
                end
                PHASE_ADDRESS: begin
                    bus_addr <= shift_in;
                    phase    <= PHASE_DATA;
                end
                // Hold the address of a template data write so that a burst streams pixels
                default: begin
                    if (!(write_command && bus_addr == ADDRESS_TMPL_DATA)) begin
                        bus_addr <= bus_addr + 8'd1;
                    end
                end
            endcase
        end
    end

    assign bus_write = byte_done && (phase == PHASE_DATA) && write_command;
    assign bus_wdata = shift_in;

    // Take a read value when its first bit goes out on the falling edge
    assign data_read = active && read_command && (phase == PHASE_DATA);
    assign bus_read  = data_read && sclk_fall && (bit_count == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_out <= 8'd0;
            spi_miso  <= 1'b0;
        end else if (!data_read) begin
            spi_miso <= 1'b0;
        end else if (bus_read) begin
            shift_out <= {bus_rdata[6:0], 1'b0};
            spi_miso  <= bus_rdata[7];
        end else if (sclk_fall) begin
            shift_out <= {shift_out[6:0], 1'b0};
            spi_miso  <= shift_out[7];
        end
    end

endmodule
