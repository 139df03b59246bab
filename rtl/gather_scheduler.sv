// ============================================================================
// gather_scheduler.sv
// Word scheduler and per-bank read arbiter
// ============================================================================

module gather_scheduler
    import psc_pkg::*;
#(
    parameter int NUM_BANKS = 16
) (
    input  logic                 clk,
    input  logic                 reset,

    // Beat entry, up to two consecutive beats of one gather
    input  logic [1:0]           entry_offer,
    input  logic [SLOT_BITS-1:0] entry_page,
    input  logic [2:0]           entry_beat,
    output logic [1:0]           entry_taken,

    // Banks written this cycle
    input  logic [NUM_BANKS-1:0] held_banks,

    // Bank reads
    output logic [NUM_BANKS-1:0] read_enable,
    output logic [ROW_BITS-1:0]  read_row [NUM_BANKS],

    // Lane tags for the read crossbar
    output logic [LANES-1:0]     lane_valid,
    output logic [2:0]           lane_beat [LANES],
    output logic [BANK_BITS-1:0] lane_bank [LANES]
);

    localparam logic [4:0] BANK_COUNT = 5'(NUM_BANKS);

    // ------------------------------------------------------------------------
    // Window, oldest beat at position 0
    // ------------------------------------------------------------------------
    logic                 window_valid   [WINDOW_DEPTH];
    logic [2:0]           window_beat    [WINDOW_DEPTH];
    logic [LANES-1:0]     window_unread  [WINDOW_DEPTH];
    logic [ROW_BITS-1:0]  window_row     [WINDOW_DEPTH];
    logic [NUM_BANKS-1:0] window_wrap    [WINDOW_DEPTH];
    logic [NUM_BANKS-1:0] window_bank    [WINDOW_DEPTH][LANES];
    logic [BANK_BITS-1:0] window_index   [WINDOW_DEPTH][LANES];

    // New entries, mapped one cycle ahead of their first read
    logic [2:0]           new_beat  [2];
    logic [ROW_BITS-1:0]  new_row   [2];
    logic [NUM_BANKS-1:0] new_wrap  [2];
    logic [NUM_BANKS-1:0] new_bank  [2][LANES];
    logic [BANK_BITS-1:0] new_index [2][LANES];

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            new_beat[e] = entry_beat + 3'(e);
            new_row[e] = beat_base_row(entry_page, new_beat[e], BANK_COUNT);
            new_wrap[e] = '0;
            for (int l = 0; l < LANES; l++) begin
                new_index[e][l] = beat_lane_bank(entry_page, new_beat[e], 3'(l), BANK_COUNT);
                new_bank[e][l] = NUM_BANKS'(bank_one_hot(new_index[e][l]));
                if (beat_lane_wraps(entry_page, new_beat[e], 3'(l), BANK_COUNT)) begin
                    new_wrap[e] = new_wrap[e] | new_bank[e][l];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Oldest-first selection
    // ------------------------------------------------------------------------
    // A word is read when its bank is neither written nor taken by an older
    // beat and its lane is not taken by an older beat. The bank clashes
    // between every pair of window words are found from the flops in
    // parallel, so the chain from beat to beat is one AND-OR deep.
    logic [LANES-1:0]     candidate  [WINDOW_DEPTH];
    logic [LANES-1:0]     clash      [WINDOW_DEPTH][LANES][WINDOW_DEPTH];
    logic [LANES-1:0]     grant      [WINDOW_DEPTH];
    logic [NUM_BANKS-1:0] bank_grant [WINDOW_DEPTH];
    logic [LANES-1:0]     lanes_taken;

    always_comb begin
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            for (int l = 0; l < LANES; l++) begin
                candidate[i][l] = window_valid[i] & window_unread[i][l] & ~|(window_bank[i][l] & held_banks);
                for (int j = 0; j < WINDOW_DEPTH; j++) begin
                    for (int m = 0; m < LANES; m++) begin
                        clash[i][l][j][m] = (j < i) && (window_index[j][m] == window_index[i][l]);
                    end
                end
            end
        end
    end

    for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_grant
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            logic [WINDOW_DEPTH-1:0] blocked;

            for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_older
                if (j < i) begin : g_check
                    assign blocked[j] = grant[j][l] | |(grant[j] & clash[i][l][j]);
                end else begin : g_none
                    assign blocked[j] = 1'b0;
                end
            end

            assign grant[i][l] = candidate[i][l] & ~|blocked;
        end
    end

    always_comb begin
        lanes_taken = '0;
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            lanes_taken = lanes_taken | grant[i];
            bank_grant[i] = '0;
            for (int l = 0; l < LANES; l++) begin
                if (grant[i][l]) begin
                    bank_grant[i] = bank_grant[i] | window_bank[i][l];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank enables and rows
    // ------------------------------------------------------------------------
    always_comb begin
        read_enable = '0;
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            read_enable = read_enable | bank_grant[i];
        end
        for (int k = 0; k < NUM_BANKS; k++) begin
            read_row[k] = '0;
            for (int i = 0; i < WINDOW_DEPTH; i++) begin
                if (bank_grant[i][k]) begin
                    read_row[k] = read_row[k] | (window_row[i] + ROW_BITS'(window_wrap[i][k]));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane tags
    // ------------------------------------------------------------------------
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic [NUM_BANKS-1:0] bank_hot;
            lane_valid[l] = lanes_taken[l];
            lane_beat[l] = '0;
            bank_hot = '0;
            for (int i = 0; i < WINDOW_DEPTH; i++) begin
                if (grant[i][l]) begin
                    lane_beat[l] = lane_beat[l] | window_beat[i];
                    bank_hot = bank_hot | window_bank[i][l];
                end
            end
            lane_bank[l] = '0;
            for (int k = 0; k < NUM_BANKS; k++) begin
                if (bank_hot[k]) begin
                    lane_bank[l] = lane_bank[l] | BANK_BITS'(k);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window update
    // ------------------------------------------------------------------------
    // Beats whose last word was read this cycle leave; the rest move towards
    // position 0 in order, and the entering beats are placed behind them.
    logic [LANES-1:0] unread_after [WINDOW_DEPTH];
    logic             survive      [WINDOW_DEPTH];
    logic [2:0]       rank         [WINDOW_DEPTH+1];

    always_comb begin
        rank[0] = '0;
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            unread_after[i] = window_unread[i] & ~grant[i];
            survive[i] = window_valid[i] & |unread_after[i];
            rank[i+1] = rank[i] + 3'(survive[i]);
        end
    end

    // Room counts the beats that stay after this cycle's reads. The taken
    // flags go only to registers beside the window, never to a clock gate.
    assign entry_taken[0] = entry_offer[0] & (rank[WINDOW_DEPTH] < 3'(WINDOW_DEPTH));
    assign entry_taken[1] = entry_offer[1] & (rank[WINDOW_DEPTH] < 3'(WINDOW_DEPTH - 1));

    always_ff @(posedge clk) begin
        for (int p = 0; p < WINDOW_DEPTH; p++) begin
            logic                 take_new;
            logic                 next_valid;
            logic [2:0]           next_beat;
            logic [LANES-1:0]     next_unread;
            logic [ROW_BITS-1:0]  next_row;
            logic [NUM_BANKS-1:0] next_wrap;
            logic [NUM_BANKS-1:0] next_bank [LANES];
            logic [BANK_BITS-1:0] next_index [LANES];

            next_valid = 1'b0;
            next_beat = '0;
            next_unread = '0;
            next_row = '0;
            next_wrap = '0;
            for (int l = 0; l < LANES; l++) begin
                next_bank[l] = '0;
                next_index[l] = '0;
            end
            for (int e = 0; e < 2; e++) begin
                take_new = entry_offer[e] & (rank[WINDOW_DEPTH] + 3'(e) == 3'(p));
                if (take_new) begin
                    next_valid = 1'b1;
                    next_beat = next_beat | new_beat[e];
                    next_unread = '1;
                    next_row = next_row | new_row[e];
                    next_wrap = next_wrap | new_wrap[e];
                    for (int l = 0; l < LANES; l++) begin
                        next_bank[l] = next_bank[l] | new_bank[e][l];
                        next_index[l] = next_index[l] | new_index[e][l];
                    end
                end
            end
            for (int i = p; i < WINDOW_DEPTH; i++) begin
                if (survive[i] & (rank[i] == 3'(p))) begin
                    next_valid = 1'b1;
                    next_beat = next_beat | window_beat[i];
                    next_unread = next_unread | unread_after[i];
                    next_row = next_row | window_row[i];
                    next_wrap = next_wrap | window_wrap[i];
                    for (int l = 0; l < LANES; l++) begin
                        next_bank[l] = next_bank[l] | window_bank[i][l];
                        next_index[l] = next_index[l] | window_index[i][l];
                    end
                end
            end

            if (reset) begin
                window_valid[p] <= 1'b0;
                window_unread[p] <= '0;
            end else begin
                window_valid[p] <= next_valid;
                window_unread[p] <= next_unread;
            end
            window_beat[p] <= next_beat;
            window_row[p] <= next_row;
            window_wrap[p] <= next_wrap;
            for (int l = 0; l < LANES; l++) begin
                window_bank[p][l] <= next_bank[l];
                window_index[p][l] <= next_index[l];
            end
        end
    end

endmodule
