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
    localparam int         PAIRS      = WINDOW_DEPTH * (WINDOW_DEPTH - 1) / 2;

    // Pair of window positions, younger first
    function automatic int pair_index(input int younger, input int older);
        return younger * (younger - 1) / 2 + older;
    endfunction

    // ------------------------------------------------------------------------
    // Window, oldest beat at position 0
    // ------------------------------------------------------------------------
    logic                 window_valid   [WINDOW_DEPTH];
    logic [2:0]           window_beat    [WINDOW_DEPTH];
    logic [LANES-1:0]     window_unread  [WINDOW_DEPTH];
    logic [ROW_BITS-1:0]  window_row     [WINDOW_DEPTH];
    logic [NUM_BANKS-1:0] window_wrap    [WINDOW_DEPTH];
    logic [BANK_BITS-1:0] window_index   [WINDOW_DEPTH][LANES];
    logic [LANES-1:0]     window_clash   [PAIRS][LANES];
    logic [NUM_BANKS-1:0] window_bank    [WINDOW_DEPTH][LANES];

    // The bank one-hots are decoded from the indices rather than stored, to
    // keep the late compaction select off 512 more flops.
    always_comb begin
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            for (int l = 0; l < LANES; l++) begin
                window_bank[i][l] = NUM_BANKS'(bank_one_hot(window_index[i][l]));
            end
        end
    end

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

    // Bank clashes of the new entries with the window and with each other
    logic [LANES-1:0] new_clash   [2][WINDOW_DEPTH][LANES];
    logic [LANES-1:0] entry_clash [LANES];

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int m = 0; m < LANES; m++) begin
                for (int e = 0; e < 2; e++) begin
                    for (int j = 0; j < WINDOW_DEPTH; j++) begin
                        new_clash[e][j][l][m] = new_index[e][l] == window_index[j][m];
                    end
                end
                entry_clash[l][m] = new_index[1][l] == new_index[0][m];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Oldest-first selection
    // ------------------------------------------------------------------------
    // A word is read when its bank is neither written nor taken by an older
    // beat and its lane is not taken by an older beat. The bank clashes
    // between every pair of window words are kept in flops, found when a
    // beat enters and moved with the window, so the chain from beat to beat
    // is one AND-OR deep and starts at a lightly loaded flop.
    logic [LANES-1:0]     candidate  [WINDOW_DEPTH];
    logic [LANES-1:0]     clash      [WINDOW_DEPTH][LANES][WINDOW_DEPTH];
    logic [LANES-1:0]     grant      [WINDOW_DEPTH];
    logic [NUM_BANKS-1:0] bank_grant [WINDOW_DEPTH];
    logic [LANES-1:0]     lanes_taken;
    logic [15:0]          held_any;
    logic [3:0]           held_quad  [WINDOW_DEPTH][LANES];

    // The held mask is looked up by index in two 4:1 steps, which is
    // shallower than the decoded one-hot and a 16-input reduction.
    assign held_any = 16'(held_banks);

    always_comb begin
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            for (int l = 0; l < LANES; l++) begin
                held_quad[i][l] = held_any[4 * window_index[i][l][3:2] +: 4];
                candidate[i][l] = window_valid[i] & window_unread[i][l] & ~held_quad[i][l][window_index[i][l][1:0]];
                for (int j = 0; j < WINDOW_DEPTH; j++) begin
                    clash[i][l][j] = '0;
                    if (j < i) begin
                        clash[i][l][j] = window_clash[pair_index(i, j)][l];
                    end
                end
            end
        end
    end

    for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_grant
        logic [LANES-1:0] lanes;

        for (genvar l = 0; l < LANES; l++) begin : g_lane
            logic [WINDOW_DEPTH-1:0] blocked;

            for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_older
                if (j < i) begin : g_check
                    assign blocked[j] = g_grant[j].lanes[l] | |(g_grant[j].lanes & clash[i][l][j]);
                end else begin : g_none
                    assign blocked[j] = 1'b0;
                end
            end

            assign lanes[l] = candidate[i][l] & ~|blocked;
        end

        assign grant[i] = lanes;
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
    // At most one beat takes a lane, so the tags are OR-ed from the stored
    // indices without a one-hot round trip.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_valid[l] = lanes_taken[l];
            lane_beat[l] = '0;
            lane_bank[l] = '0;
            for (int i = 0; i < WINDOW_DEPTH; i++) begin
                if (grant[i][l]) begin
                    lane_beat[l] = lane_beat[l] | window_beat[i];
                    lane_bank[l] = lane_bank[l] | window_index[i][l];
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

    // Sources of each position: a surviving beat moves down, or a new one
    // enters behind the survivors.
    logic [WINDOW_DEPTH-1:0] move  [WINDOW_DEPTH];
    logic [WINDOW_DEPTH-1:0] enter [2];

    always_comb begin
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
            for (int p = 0; p < WINDOW_DEPTH; p++) begin
                move[i][p] = survive[i] & (rank[i] == 3'(p));
            end
        end
        for (int e = 0; e < 2; e++) begin
            for (int p = 0; p < WINDOW_DEPTH; p++) begin
                enter[e][p] = entry_offer[e] & (rank[WINDOW_DEPTH] + 3'(e) == 3'(p));
            end
        end
    end

    // Pairwise clashes follow both beats of the pair
    always_ff @(posedge clk) begin
        for (int p = 1; p < WINDOW_DEPTH; p++) begin
            for (int q = 0; q < p; q++) begin
                logic [LANES-1:0] next_clash [LANES];

                for (int l = 0; l < LANES; l++) begin
                    next_clash[l] = '0;
                end
                for (int i = p; i < WINDOW_DEPTH; i++) begin
                    for (int j = q; j < i; j++) begin
                        if (move[i][p] & move[j][q]) begin
                            for (int l = 0; l < LANES; l++) begin
                                next_clash[l] = next_clash[l] | window_clash[pair_index(i, j)][l];
                            end
                        end
                    end
                end
                for (int e = 0; e < 2; e++) begin
                    for (int j = q; j < WINDOW_DEPTH; j++) begin
                        if (enter[e][p] & move[j][q]) begin
                            for (int l = 0; l < LANES; l++) begin
                                next_clash[l] = next_clash[l] | new_clash[e][j][l];
                            end
                        end
                    end
                end
                if (enter[1][p] & enter[0][q]) begin
                    for (int l = 0; l < LANES; l++) begin
                        next_clash[l] = next_clash[l] | entry_clash[l];
                    end
                end

                window_clash[pair_index(p, q)] <= next_clash;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < WINDOW_DEPTH; p++) begin
            logic                 take_new;
            logic                 next_valid;
            logic [2:0]           next_beat;
            logic [LANES-1:0]     next_unread;
            logic [ROW_BITS-1:0]  next_row;
            logic [NUM_BANKS-1:0] next_wrap;
            logic [BANK_BITS-1:0] next_index [LANES];

            next_valid = 1'b0;
            next_beat = '0;
            next_unread = '0;
            next_row = '0;
            next_wrap = '0;
            for (int l = 0; l < LANES; l++) begin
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
                window_index[p][l] <= next_index[l];
            end
        end
    end

endmodule
