// ============================================================================
// west_ingress.sv
// Descriptor and tap input registers
// ============================================================================

module west_ingress
    import psc_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [DESC_BITS-1:0] in_desc,
    input  logic [TAP_BITS-1:0]  in_tap,

    output logic                 desc_valid,
    output logic [DESC_BITS-1:0] desc,
    output logic [TAP_BITS-1:0]  tap,
    input  logic                 desc_consume,

    output logic                 stall_event
);

    logic capture;
    logic holding;
    logic gated_clk;

    assign capture = in_valid & in_ready;
    assign holding = capture | (desc_valid & ~desc_consume);

    // Handshake
    // in_ready is a flop, so it falls for one cycle after every capture.
    always_ff @(posedge clk) begin
        if (reset) begin
            desc_valid <= 1'b0;
            in_ready <= 1'b0;
            stall_event <= 1'b0;
        end else begin
            desc_valid <= holding;
            in_ready <= ~holding;
            stall_event <= in_valid & ~in_ready;
        end
    end

    // Descriptor and tap
    clock_gate u_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        desc <= in_desc;
        tap <= in_tap;
    end

endmodule
