// Core ground pad

module pad_vss;

    // Leave out the supply pins, which the Liberty does not list and the flow connects globally.
    // Keep the cell, which has no signal pin for synthesis to follow.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadVss u_cell ();
    /* verilator lint_on PINMISSING */

endmodule
