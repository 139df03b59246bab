// ============================================================================
// tap_pipeline.sv
// New tap transport from the west registers eastwards
// ============================================================================

module tap_pipeline
    import psc_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic [TAP_BITS-1:0] input_tap,
    input  logic                hold,
    input  logic                forward,
    input  logic                prime,

    // Window bank write data
    output logic [TAP_BITS-1:0] window_data,

    // New tap for assembly slot 3
    output logic                assembly_valid,
    output logic [TAP_BITS-1:0] assembly_data
);

    logic [TAP_BITS-1:0] issue_tap;
    logic                issue_clk;
    logic                transport_clk;

    // Held with its gather until beat 3 enters the window
    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (hold),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        issue_tap <= input_tap;
    end

    assign window_data = prime ? input_tap : issue_tap;

    // Transport stage in the centre
    clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (forward),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
        assembly_data <= issue_tap;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            assembly_valid <= 1'b0;
        end else begin
            assembly_valid <= forward;
        end
    end

endmodule
