// ============================================================================
// version_tie.sv
// One version bit held by its own tie cell
// ============================================================================

module version_tie #(
    parameter logic VALUE = 1'b0
) (
    output logic q
);

`ifdef PSC_TIE_CELLS
    // Synthesis keeps the cell and its net, so that a metal-only revision can
    // move the bit's readers onto a tie of the other value.
    if (VALUE) begin : g_high
        TIEHIx1_ASAP7_75t_L u_cell (.H(q));
    end else begin : g_low
        TIELOx1_ASAP7_75t_L u_cell (.L(q));
    end
`else
    assign q = VALUE;
`endif

endmodule
