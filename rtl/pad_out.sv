// Output pad, 16 mA

module pad_out (
    input  logic from_core,
    output wire  pad
);

    wire pad_net;

    // Leave out the supply pins, which the Liberty does not list and the flow connects globally.
    // Keep the cell even while its core side is unused, as the scan pins are before stitching.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadOut16mA u_cell (
        .pad (pad_net),
        .c2p (from_core)
    );
    /* verilator lint_on PINMISSING */

    // Drive the port from a net of its own, so that the cell's inout pad pin does not make it a tristate
    assign pad = pad_net;

endmodule
