// ============================================================================
// window_unit.sv
// Convolution window banks and their tap reads
// ============================================================================

module window_unit
    import psc_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    // Operation from the issue stage
    input  logic                    op_valid,
    input  logic                    op_write,
    input  logic [ROW_BITS-1:0]     op_row,
    input  logic [1:0]              op_position,
    input  logic                    op_zero,
    input  logic [TAP_BITS-1:0]     op_data,

    // Macro pins, one word of the tap per bank
    output logic [WINDOW_BANKS-1:0] sram_ce,
    output logic [WINDOW_BANKS-1:0] sram_we,
    output logic [ROW_BITS-1:0]     sram_addr [WINDOW_BANKS],
    output logic [WORD_BITS-1:0]    sram_wd   [WINDOW_BANKS],
    input  logic [WORD_BITS-1:0]    sram_rd   [WINDOW_BANKS],

    // Live tap for an assembly slot
    output logic                    tap_valid,
    output logic [1:0]              tap_position,
    output logic [TAP_BITS-1:0]     tap_data
);

    logic                 port_read;
    logic                 access_read;
    logic                 data_read;
    logic [1:0]           port_position;
    logic [1:0]           access_position;
    logic                 port_zero;
    logic                 access_zero;
    logic                 data_zero;
    logic [TAP_BITS-1:0]  data_word;

    // Port registers beside each window bank
    for (genvar j = 0; j < WINDOW_BANKS; j++) begin : g_bank
        logic                 port_clk;
        logic                 data_clk;
        logic [ROW_BITS-1:0]  addr;
        logic [WORD_BITS-1:0] write_word;
        logic [WORD_BITS-1:0] read_word;

        always_ff @(posedge clk) begin
            if (reset) begin
                sram_ce[j] <= 1'b0;
                sram_we[j] <= 1'b0;
            end else begin
                sram_ce[j] <= op_valid;
                sram_we[j] <= op_valid & op_write;
            end
        end

        clock_gate u_port_gate (
            .clk         (clk),
            .enable      (op_valid),
            .test_enable (scan_en),
            .gated_clk   (port_clk)
        );

        always_ff @(posedge port_clk) begin
            addr <= op_row;
            write_word <= op_data[j*WORD_BITS +: WORD_BITS];
        end

        assign sram_addr[j] = addr;
        assign sram_wd[j] = write_word;

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (access_read),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            read_word <= sram_rd[j];
        end

        assign data_word[j*WORD_BITS +: WORD_BITS] = read_word;
    end

    // Read tags
    always_ff @(posedge clk) begin
        if (reset) begin
            port_read <= 1'b0;
            access_read <= 1'b0;
            data_read <= 1'b0;
        end else begin
            port_read <= op_valid & ~op_write;
            access_read <= port_read;
            data_read <= access_read;
        end
    end

    always_ff @(posedge clk) begin
        port_position <= op_position;
        port_zero <= op_zero;
        access_position <= port_position;
        access_zero <= port_zero;
        tap_position <= access_position;
        data_zero <= access_zero;
    end

    // Taps ahead of the fill level read as zero
    assign tap_valid = data_read;
    assign tap_data = data_zero ? '0 : data_word;

endmodule
