// ============================================================================
// scatter_ingress.sv
// Scatter input registers, tag check and write stage
// ============================================================================

module scatter_ingress
    import psc_pkg::*;
#(
    parameter int NUM_BANKS = 16
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // East scatter input
    input  logic                 scatter_valid,
    input  logic [SLOT_BITS-1:0] scatter_slot,
    input  logic [2:0]           scatter_beat,
    input  logic [BEAT_BITS-1:0] scatter_data,

    // Slot table
    output logic [SLOT_BITS-1:0] lookup_slot,
    input  logic                 lookup_waiting,
    input  logic [2:0]           lookup_next_beat,
    input  logic                 lookup_snapshot_due,
    input  logic [STEP_BITS-1:0] lookup_step,
    output logic                 table_write,
    output logic [2:0]           table_next_beat,
    output logic                 table_last,

    // Restore beats
    input  logic                 restore_active,
    input  logic [SLOT_BITS-1:0] restore_slot,
    input  logic                 restore_beat_valid,
    input  logic [2:0]           restore_beat,
    input  logic [BEAT_BITS-1:0] restore_beat_data,
    output logic                 restore_beat_ready,
    output logic                 restore_done,

    // Banks written in this cycle, a copy of the write stage mask
    output logic [NUM_BANKS-1:0] held_banks,

    // Write stage
    output logic [NUM_BANKS-1:0] write_banks,
    output logic [NUM_BANKS-1:0] write_wrap,
    output logic [2:0]           write_lane [NUM_BANKS],
    output logic [ROW_BITS-1:0]  write_row,
    output logic [BEAT_BITS-1:0] write_data,

    // Compressor feed
    output logic                 compress_valid,
    output logic [2:0]           compress_beat,
    output logic [SLOT_BITS-1:0] compress_slot,
    output logic [STEP_BITS-1:0] compress_step,

    // Events
    output logic                 error_range,
    output logic                 error_unexpected
);

    localparam int         SLOTS      = 4 * NUM_BANKS;
    localparam logic [4:0] BANK_COUNT = 5'(NUM_BANKS);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    logic                 beat_valid;
    logic [SLOT_BITS-1:0] beat_slot;
    logic [2:0]           beat_index;
    logic [BEAT_BITS-1:0] beat_data;
    logic                 input_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= scatter_valid;
        end
    end

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (scatter_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        beat_slot <= scatter_slot;
        beat_index <= scatter_beat;
        beat_data <= scatter_data;
    end

    // ------------------------------------------------------------------------
    // Tag check
    // ------------------------------------------------------------------------
    logic in_range;
    logic accept;
    logic restore_take;

    assign lookup_slot = beat_slot;
    assign in_range = 7'(beat_slot) < 7'(SLOTS);
    assign accept = beat_valid & in_range & lookup_waiting & (lookup_next_beat == beat_index);
    assign error_range = beat_valid & ~in_range;
    assign error_unexpected = beat_valid & in_range & ~accept;

    assign table_write = accept;
    assign table_next_beat = beat_index + 3'd1;
    assign table_last = beat_index == 3'd7;

    // Restore beats take the cycles that no scatter beat uses
    assign restore_take = restore_active & restore_beat_valid & ~accept;
    assign restore_beat_ready = restore_take;
    assign restore_done = restore_take & (restore_beat == 3'd7);

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------
    logic [SLOT_BITS-1:0] page;
    logic [2:0]           beat;
    logic                 load;
    logic [NUM_BANKS-1:0] banks;
    logic [NUM_BANKS-1:0] wrap;
    logic [2:0]           lane_of_bank [NUM_BANKS];
    logic                 write_clk;

    assign load = accept | restore_take;
    assign page = accept ? beat_slot : restore_slot;
    assign beat = accept ? beat_index : restore_beat;

    always_comb begin
        banks = '0;
        wrap = '0;
        for (int k = 0; k < NUM_BANKS; k++) begin
            lane_of_bank[k] = '0;
        end
        for (int l = 0; l < LANES; l++) begin
            logic [BANK_BITS-1:0] bank;
            bank = beat_lane_bank(page, beat, 3'(l), BANK_COUNT);
            for (int k = 0; k < NUM_BANKS; k++) begin
                if (bank == BANK_BITS'(k)) begin
                    banks[k] = 1'b1;
                    lane_of_bank[k] = 3'(l);
                    wrap[k] = beat_lane_wraps(page, beat, 3'(l), BANK_COUNT);
                end
            end
        end
    end

    // The bank mask is cleared in idle cycles, so the arbiter takes it as the
    // held banks straight from the flops. The arbiter has its own copy of the
    // mask, which is placed beside it rather than between the bank ports.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_banks <= '0;
            held_banks <= '0;
            compress_valid <= 1'b0;
        end else begin
            write_banks <= load ? banks : '0;
            held_banks <= load ? banks : '0;
            compress_valid <= accept & lookup_snapshot_due;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_wrap <= wrap;
        write_lane <= lane_of_bank;
        write_row <= beat_base_row(page, beat, BANK_COUNT);
        write_data <= accept ? beat_data : restore_beat_data;
        compress_beat <= beat;
        compress_slot <= page;
        compress_step <= lookup_step;
    end

endmodule
