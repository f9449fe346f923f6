// Input pad

module pad_in (
    input  wire  pad,
    output logic to_core
);

    wire pad_net;

    // Reach the cell's inout pad pin through a net of its own, so that the input port is never a driver target
    assign pad_net = pad;

    // Leave out the supply pins, which the Liberty does not list and the flow connects globally.
    // Keep the cell even while its core side is unused, as the scan pins are before stitching.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadIn u_cell (
        .pad (pad_net),
        .p2c (to_core)
    );
    /* verilator lint_on PINMISSING */

endmodule
