// ============================================================================
// psc_pkg.sv
// Common sizes, types and page mapping functions
// ============================================================================

package psc_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int LANES          = 8;
    localparam int BEATS          = 8;
    localparam int WORD_BITS      = 64;
    localparam int BEAT_BITS      = LANES * WORD_BITS;
    localparam int TAP_BITS       = 256;
    localparam int DESC_BITS      = 32;
    localparam int STEP_BITS      = 16;
    localparam int SLOT_BITS      = 6;
    localparam int ROW_BITS       = 8;
    localparam int BANK_BITS      = 4;
    localparam int WINDOW_BANKS   = 4;
    localparam int WINDOW_DEPTH   = 4;
    localparam int CONV_BEATS     = 4;
    localparam int WEST_BANKS     = 8;
    localparam int ERROR_BITS     = 6;

    // ------------------------------------------------------------------------
    // Descriptor operations and error bits
    // ------------------------------------------------------------------------
    localparam logic [1:0] OP_STEP    = 2'd0;
    localparam logic [1:0] OP_START   = 2'd1;
    localparam logic [1:0] OP_RESTORE = 2'd2;
    localparam logic [1:0] OP_PRIME   = 2'd3;

    localparam int ERR_DESC_RANGE         = 0;
    localparam int ERR_SCATTER_RANGE      = 1;
    localparam int ERR_SCATTER_UNEXPECTED = 2;
    localparam int ERR_INACTIVE           = 3;
    localparam int ERR_RESTORE_FRAME      = 4;
    localparam int ERR_RESTORE_SLOT       = 5;

    // ------------------------------------------------------------------------
    // Slot table entry, packed in SLOT_STATUS bit order
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [STEP_BITS-1:0] step;
        logic [1:0]           fill;
        logic [1:0]           head;
        logic [2:0]           next_beat;
        logic                 waiting;
        logic                 restore_pending;
        logic                 snapshot_due;
        logic                 fresh;
        logic                 busy;
        logic                 active;
    } slot_entry_t;

    function automatic logic [31:0] status_word(input slot_entry_t entry);
        logic [31:0] status;
        status = '0;
        status[12:0] = entry[12:0];
        status[31:16] = entry.step;
        return status;
    endfunction

    // ------------------------------------------------------------------------
    // Page mapping
    // ------------------------------------------------------------------------
    // Global word g = 64 * page + word, row = g / banks, bank = (g + row) mod
    // banks. A beat covers words g0 .. g0 + 7 and crosses at most one row
    // boundary, because every legal bank count exceeds the lane count.

    function automatic logic [11:0] beat_first_word(input logic [SLOT_BITS-1:0] page, input logic [2:0] beat);
        return {page, beat, 3'b000};
    endfunction

    function automatic logic [ROW_BITS-1:0] beat_base_row(input logic [SLOT_BITS-1:0] page, input logic [2:0] beat, input logic [4:0] banks);
        logic [11:0] first;
        first = beat_first_word(page, beat);
        return ROW_BITS'(first / 12'(banks));
    endfunction

    function automatic logic beat_lane_wraps(input logic [SLOT_BITS-1:0] page, input logic [2:0] beat, input logic [2:0] lane, input logic [4:0] banks);
        logic [11:0] first;
        logic [4:0]  offset;
        first = beat_first_word(page, beat);
        offset = 5'(first % 12'(banks));
        return (offset + 5'(lane)) >= 5'(banks);
    endfunction

    function automatic logic [BANK_BITS-1:0] beat_lane_bank(input logic [SLOT_BITS-1:0] page, input logic [2:0] beat, input logic [2:0] lane, input logic [4:0] banks);
        logic [11:0] first;
        logic [11:0] total;
        first = beat_first_word(page, beat);
        total = 12'(first % 12'(banks)) + 12'(lane) + 12'(first / 12'(banks));
        if (beat_lane_wraps(page, beat, lane, banks)) begin
            total = total + 12'd1;
        end
        return BANK_BITS'(total % 12'(banks));
    endfunction

    function automatic logic [15:0] bank_one_hot(input logic [BANK_BITS-1:0] bank);
        logic [15:0] one_hot;
        one_hot = '0;
        one_hot[bank] = 1'b1;
        return one_hot;
    endfunction

    // Snapshot due when the completed count reaches a multiple of the chunk
    function automatic logic chunk_boundary(input logic [STEP_BITS-1:0] step, input logic [3:0] chunk_log2);
        logic [STEP_BITS-1:0] next_step;
        logic [STEP_BITS-1:0] mask;
        next_step = step + 16'd1;
        mask = ~(16'hFFFF << chunk_log2);
        return (next_step & mask) == '0;
    endfunction

endpackage
