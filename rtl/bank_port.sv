// ============================================================================
// bank_port.sv
// Port and read data registers beside one bank
// ============================================================================

module bank_port
    import psc_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Requests, resolved by the arbiter
    input  logic                 write_enable,
    input  logic [ROW_BITS-1:0]  write_row,
    input  logic [WORD_BITS-1:0] write_data,
    input  logic                 read_enable,
    input  logic [ROW_BITS-1:0]  read_row,

    // Macro pins
    output logic                 sram_ce,
    output logic                 sram_we,
    output logic [ROW_BITS-1:0]  sram_addr,
    output logic [WORD_BITS-1:0] sram_wd,
    input  logic [WORD_BITS-1:0] sram_rd,

    // Read data, two edges after the port registers
    output logic [WORD_BITS-1:0] read_data
);

    logic access;
    logic read_pending;
    logic port_clk;
    logic data_clk;

    assign access = write_enable | read_enable;

    // Enables
    always_ff @(posedge clk) begin
        if (reset) begin
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            sram_ce <= access;
            sram_we <= write_enable;
            read_pending <= sram_ce & ~sram_we;
        end
    end

    // Address
    // The address flops take the arbiter result without a clock gate, because
    // the gate enable would need its setup time at the end of the longest path.
    always_ff @(posedge clk) begin
        sram_addr <= write_enable ? write_row : read_row;
    end

    // Write data
    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        sram_wd <= write_data;
    end

    // Read data
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        read_data <= sram_rd;
    end

endmodule
