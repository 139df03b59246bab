// ============================================================================
// slot_table.sv
// Per-slot state in flops with three lookup ports
// ============================================================================

module slot_table
    import psc_pkg::*;
#(
    parameter int NUM_BANKS = 16
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Descriptor lookup and update
    input  logic [SLOT_BITS-1:0] issue_slot,
    output slot_entry_t          issue_entry,
    input  logic                 issue_write,
    input  slot_entry_t          issue_value,

    // Scatter lookup and update
    input  logic [SLOT_BITS-1:0] scatter_slot,
    output logic                 scatter_waiting,
    output logic [2:0]           scatter_expected,
    output logic                 scatter_snapshot_due,
    output logic [STEP_BITS-1:0] scatter_step,
    input  logic                 scatter_write,
    input  logic [2:0]           scatter_next_beat,
    input  logic                 scatter_last,

    // Restore completion
    input  logic                 restore_write,
    input  logic [SLOT_BITS-1:0] restore_slot,
    input  logic [STEP_BITS-1:0] restore_step,

    // Register read port
    input  logic [SLOT_BITS-1:0] status_slot,
    output logic [31:0]          status
);

    localparam int SLOTS = 4 * NUM_BANKS;

    slot_entry_t entries [SLOTS];

    slot_entry_t scatter_entry;

    assign scatter_waiting = scatter_entry.waiting;
    assign scatter_expected = scatter_entry.next_beat;
    assign scatter_snapshot_due = scatter_entry.snapshot_due;
    assign scatter_step = scatter_entry.step;

    // Lookups
    // Out-of-range slots read as an idle entry; the callers drop them anyway.
    always_comb begin
        issue_entry = '0;
        scatter_entry = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (issue_slot == SLOT_BITS'(s)) begin
                issue_entry = entries[s];
            end
            if (scatter_slot == SLOT_BITS'(s)) begin
                scatter_entry = entries[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            status <= '0;
        end else begin
            status <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                if (status_slot == SLOT_BITS'(s)) begin
                    status <= status_word(entries[s]);
                end
            end
        end
    end

    // Entries
    // The three writers never name the same slot in one cycle: a descriptor
    // only updates an idle slot, a scatter only one waiting for scatter, and
    // a restore completion only the slot under restore.
    for (genvar s = 0; s < SLOTS; s++) begin : g_entry
        logic        issue_hit;
        logic        scatter_hit;
        logic        restore_hit;
        logic        gated_clk;
        slot_entry_t next;
        slot_entry_t value;

        assign issue_hit = issue_write & (issue_slot == SLOT_BITS'(s));
        assign scatter_hit = scatter_write & (scatter_slot == SLOT_BITS'(s));
        assign restore_hit = restore_write & (restore_slot == SLOT_BITS'(s));

        always_comb begin
            next = entries[s];
            if (issue_hit) begin
                next = issue_value;
            end
            if (scatter_hit) begin
                next.next_beat = scatter_next_beat;
                if (scatter_last) begin
                    next.busy = 1'b0;
                    next.waiting = 1'b0;
                    next.fresh = 1'b0;
                    next.snapshot_due = 1'b0;
                end
            end
            if (restore_hit) begin
                next.active = 1'b1;
                next.busy = 1'b0;
                next.fresh = 1'b0;
                next.snapshot_due = 1'b0;
                next.restore_pending = 1'b0;
                next.waiting = 1'b0;
                next.fill = 2'd0;
                next.step = restore_step;
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (issue_hit | scatter_hit | restore_hit | reset),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (reset) begin
                value <= '0;
            end else begin
                value <= next;
            end
        end

        assign entries[s] = value;
    end

endmodule
