// Fieldfare chip top

module fieldfare_chip #(
    parameter int LANES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    input  wire        pix_clk,
    input  wire [7:0]  pix_data,
    input  wire        pix_lval,
    input  wire        pix_fval,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    input  wire        jtag_tck,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    input  wire        jtag_trst_n,
    output wire [7:0]  scan_out,
    output wire        spi_miso,
    output wire        jtag_tdo,
    output wire        st_ready,
    output wire        st_busy,
    output wire        st_match,
    output wire        st_error
);

    logic        clk_core;
    logic        rst_n_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic [7:0]  scan_in_core;
    logic        pix_clk_core;
    logic [7:0]  pix_data_core;
    logic        pix_lval_core;
    logic        pix_fval_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        jtag_tck_core;
    logic        jtag_tms_core;
    logic        jtag_tdi_core;
    logic        jtag_trst_n_core;
    logic [7:0]  scan_out_core;
    logic        spi_miso_core;
    logic        jtag_tdo_core;
    logic        st_ready_core;
    logic        st_busy_core;
    logic        st_match_core;
    logic        st_error_core;

    // Keep the instances in ring order, counter-clockwise from the south-west corner

    // South side, west to east
               pad_in    u_pad_clk            (.pad(clk), .to_core(clk_core));
    (* keep *) pad_vdd   u_pad_vdd_s0         ();
               pad_in    u_pad_rst_n          (.pad(rst_n), .to_core(rst_n_core));
               pad_in    u_pad_test_mode      (.pad(test_mode), .to_core(test_mode_core));
    (* keep *) pad_vss   u_pad_vss_s0         ();
               pad_in    u_pad_scan_in_0      (.pad(scan_in[0]), .to_core(scan_in_core[0]));
               pad_in    u_pad_scan_in_1      (.pad(scan_in[1]), .to_core(scan_in_core[1]));
    (* keep *) pad_iovdd u_pad_iovdd_s0       ();
    (* keep *) pad_iovss u_pad_iovss_s0       ();
               pad_in    u_pad_scan_in_2      (.pad(scan_in[2]), .to_core(scan_in_core[2]));
               pad_in    u_pad_scan_in_3      (.pad(scan_in[3]), .to_core(scan_in_core[3]));
    (* keep *) pad_vdd   u_pad_vdd_s1         ();
               pad_out   u_pad_scan_out_0     (.from_core(scan_out_core[0]), .pad(scan_out[0]));
               pad_out   u_pad_scan_out_1     (.from_core(scan_out_core[1]), .pad(scan_out[1]));
               pad_out   u_pad_scan_out_2     (.from_core(scan_out_core[2]), .pad(scan_out[2]));
               pad_out   u_pad_scan_out_3     (.from_core(scan_out_core[3]), .pad(scan_out[3]));

    // East side, south to north
               pad_in    u_pad_jtag_trst_n    (.pad(jtag_trst_n), .to_core(jtag_trst_n_core));
               pad_in    u_pad_jtag_tck       (.pad(jtag_tck), .to_core(jtag_tck_core));
               pad_out   u_pad_jtag_tdo       (.from_core(jtag_tdo_core), .pad(jtag_tdo));
    (* keep *) pad_vss   u_pad_vss_e0         ();
               pad_in    u_pad_jtag_tms       (.pad(jtag_tms), .to_core(jtag_tms_core));
               pad_in    u_pad_jtag_tdi       (.pad(jtag_tdi), .to_core(jtag_tdi_core));
    (* keep *) pad_iovdd u_pad_iovdd_e0       ();
    (* keep *) pad_iovss u_pad_iovss_e0       ();
               pad_in    u_pad_spi_sclk       (.pad(spi_sclk), .to_core(spi_sclk_core));
               pad_in    u_pad_spi_cs_n       (.pad(spi_cs_n), .to_core(spi_cs_n_core));
    (* keep *) pad_vdd   u_pad_vdd_e0         ();
               pad_in    u_pad_spi_mosi       (.pad(spi_mosi), .to_core(spi_mosi_core));
               pad_out   u_pad_spi_miso       (.from_core(spi_miso_core), .pad(spi_miso));
    (* keep *) pad_vss   u_pad_vss_e1         ();
               pad_out   u_pad_st_match       (.from_core(st_match_core), .pad(st_match));
               pad_out   u_pad_st_error       (.from_core(st_error_core), .pad(st_error));

    // North side, east to west
               pad_out   u_pad_st_ready       (.from_core(st_ready_core), .pad(st_ready));
               pad_out   u_pad_st_busy        (.from_core(st_busy_core), .pad(st_busy));
    (* keep *) pad_vdd   u_pad_vdd_n0         ();
               pad_in    u_pad_scan_en        (.pad(scan_en), .to_core(scan_en_core));
               pad_out   u_pad_scan_out_7     (.from_core(scan_out_core[7]), .pad(scan_out[7]));
    (* keep *) pad_iovdd u_pad_iovdd_n0       ();
    (* keep *) pad_iovss u_pad_iovss_n0       ();
               pad_out   u_pad_scan_out_6     (.from_core(scan_out_core[6]), .pad(scan_out[6]));
               pad_out   u_pad_scan_out_5     (.from_core(scan_out_core[5]), .pad(scan_out[5]));
    (* keep *) pad_vdd   u_pad_vdd_n1         ();
               pad_out   u_pad_scan_out_4     (.from_core(scan_out_core[4]), .pad(scan_out[4]));
               pad_in    u_pad_scan_in_7      (.pad(scan_in[7]), .to_core(scan_in_core[7]));
    (* keep *) pad_vss   u_pad_vss_n0         ();
               pad_in    u_pad_scan_in_6      (.pad(scan_in[6]), .to_core(scan_in_core[6]));
               pad_in    u_pad_scan_in_5      (.pad(scan_in[5]), .to_core(scan_in_core[5]));
               pad_in    u_pad_scan_in_4      (.pad(scan_in[4]), .to_core(scan_in_core[4]));

    // West side, north to south
               pad_in    u_pad_pix_data_7     (.pad(pix_data[7]), .to_core(pix_data_core[7]));
               pad_in    u_pad_pix_data_6     (.pad(pix_data[6]), .to_core(pix_data_core[6]));
    (* keep *) pad_vss   u_pad_vss_w0         ();
               pad_in    u_pad_pix_data_5     (.pad(pix_data[5]), .to_core(pix_data_core[5]));
               pad_in    u_pad_pix_data_4     (.pad(pix_data[4]), .to_core(pix_data_core[4]));
    (* keep *) pad_iovdd u_pad_iovdd_w0       ();
    (* keep *) pad_iovss u_pad_iovss_w0       ();
               pad_in    u_pad_pix_data_3     (.pad(pix_data[3]), .to_core(pix_data_core[3]));
               pad_in    u_pad_pix_data_2     (.pad(pix_data[2]), .to_core(pix_data_core[2]));
    (* keep *) pad_vdd   u_pad_vdd_w0         ();
               pad_in    u_pad_pix_data_1     (.pad(pix_data[1]), .to_core(pix_data_core[1]));
               pad_in    u_pad_pix_data_0     (.pad(pix_data[0]), .to_core(pix_data_core[0]));
               pad_in    u_pad_pix_fval       (.pad(pix_fval), .to_core(pix_fval_core));
               pad_in    u_pad_pix_lval       (.pad(pix_lval), .to_core(pix_lval_core));
    (* keep *) pad_vss   u_pad_vss_w1         ();
               pad_in    u_pad_pix_clk        (.pad(pix_clk), .to_core(pix_clk_core));

    ncc_core #(
        .LANES (LANES)
    ) u_core (
        .clk         (clk_core),
        .rst_n       (rst_n_core),
        .test_mode   (test_mode_core),
        .scan_en     (scan_en_core),
        .scan_in     (scan_in_core),
        .pix_clk     (pix_clk_core),
        .pix_data    (pix_data_core),
        .pix_lval    (pix_lval_core),
        .pix_fval    (pix_fval_core),
        .spi_sclk    (spi_sclk_core),
        .spi_cs_n    (spi_cs_n_core),
        .spi_mosi    (spi_mosi_core),
        .jtag_tck    (jtag_tck_core),
        .jtag_tms    (jtag_tms_core),
        .jtag_tdi    (jtag_tdi_core),
        .jtag_trst_n (jtag_trst_n_core),
        .scan_out    (scan_out_core),
        .spi_miso    (spi_miso_core),
        .jtag_tdo    (jtag_tdo_core),
        .st_ready    (st_ready_core),
        .st_busy     (st_busy_core),
        .st_match    (st_match_core),
        .st_error    (st_error_core)
    );

endmodule
