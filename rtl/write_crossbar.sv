// ============================================================================
// write_crossbar.sv
// Lane to bank routing of scatter and restore beats
// ============================================================================

module write_crossbar
    import psc_pkg::*;
#(
    parameter int NUM_BANKS = 16
) (
    input  logic [NUM_BANKS-1:0] write_banks,
    input  logic [NUM_BANKS-1:0] write_wrap,
    input  logic [2:0]           write_lane [NUM_BANKS],
    input  logic [ROW_BITS-1:0]  write_row,
    input  logic [BEAT_BITS-1:0] write_data,

    output logic [NUM_BANKS-1:0] bank_write,
    output logic [ROW_BITS-1:0]  bank_row  [NUM_BANKS],
    output logic [WORD_BITS-1:0] bank_data [NUM_BANKS]
);

    logic [ROW_BITS-1:0] next_row;

    assign next_row = write_row + 8'd1;

    always_comb begin
        bank_write = write_banks;
        for (int k = 0; k < NUM_BANKS; k++) begin
            bank_row[k] = write_wrap[k] ? next_row : write_row;
            bank_data[k] = '0;
            for (int l = 0; l < LANES; l++) begin
                if (write_lane[k] == 3'(l)) begin
                    bank_data[k] = bank_data[k] | write_data[l*WORD_BITS +: WORD_BITS];
                end
            end
        end
    end

endmodule
