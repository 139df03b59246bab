// ============================================================================
// assembly_buffer.sv
// Beat assembly slots and the east output register
// ============================================================================

module assembly_buffer
    import psc_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    // Beat entry into the window, up to two consecutive beats
    input  logic [1:0]              entry_taken,
    input  logic [2:0]              entry_beat,
    output logic [BEATS-1:0]        slot_free,

    // Gather issue
    input  logic                    issue_valid,
    input  logic [DESC_BITS-1:0]    issue_desc,
    input  logic [STEP_BITS-1:0]    issue_step,
    input  logic                    issue_fresh,

    // State words from the read crossbar
    input  logic [LANES-1:0]        lane_valid,
    input  logic [2:0]              lane_beat [LANES],
    input  logic [WORD_BITS-1:0]    lane_data [LANES],

    // Live taps and the new tap
    input  logic                    window_valid,
    input  logic [1:0]              window_position,
    input  logic [TAP_BITS-1:0]     window_data,
    input  logic                    new_tap_valid,
    input  logic [TAP_BITS-1:0]     new_tap_data,

    // East output
    output logic                    gather_valid,
    output logic [2:0]              gather_beat,
    output logic [DESC_BITS-1:0]    gather_desc,
    output logic [STEP_BITS-1:0]    gather_step,
    output logic [767:0]            gather_data
);

    // ------------------------------------------------------------------------
    // Slot occupancy
    // ------------------------------------------------------------------------
    // Every gather has eight beats and slots are taken in ring order, so
    // beat b always occupies slot b.
    logic [BEATS-1:0]      held;
    logic [LANES-1:0]      present [BEATS];
    logic [CONV_BEATS-1:0] tap_present;
    logic [2:0]            send_beat;
    logic                  send_parity;
    logic                  issue_parity;
    logic                  send;

    logic [WORD_BITS-1:0]  state_word [BEATS][LANES];
    logic [TAP_BITS-1:0]   conv_word  [CONV_BEATS];

    logic [DESC_BITS-1:0]  info_desc  [2];
    logic [STEP_BITS-1:0]  info_step  [2];
    logic                  info_fresh [2];

    always_comb begin
        send = held[send_beat] & (&present[send_beat]);
        if (send_beat < 3'(CONV_BEATS)) begin
            send = send & tap_present[send_beat[1:0]];
        end
    end

    // A slot is offered again in the cycle its beat moves to the output
    // register, since the next occupant's words arrive five edges later.
    // Its word and tap flags are cleared on that edge rather than on entry,
    // which keeps the taken flags off these registers.
    always_comb begin
        slot_free = ~held;
        if (send) begin
            slot_free[send_beat] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            held <= '0;
            tap_present <= '0;
            send_beat <= '0;
            send_parity <= 1'b0;
            issue_parity <= 1'b0;
            for (int b = 0; b < BEATS; b++) begin
                present[b] <= '0;
            end
        end else begin
            if (send) begin
                held[send_beat] <= 1'b0;
                present[send_beat] <= '0;
                send_beat <= send_beat + 3'd1;
                if (send_beat == 3'd7) begin
                    send_parity <= ~send_parity;
                end
            end
            if (issue_valid) begin
                issue_parity <= ~issue_parity;
            end
            for (int b = 0; b < BEATS; b++) begin
                if (entry_taken[0] & (entry_beat == 3'(b))) begin
                    held[b] <= 1'b1;
                end
                if (entry_taken[1] & (entry_beat + 3'd1 == 3'(b))) begin
                    held[b] <= 1'b1;
                end
                for (int l = 0; l < LANES; l++) begin
                    if (lane_valid[l] & (lane_beat[l] == 3'(b))) begin
                        present[b][l] <= 1'b1;
                    end
                end
            end
            for (int c = 0; c < CONV_BEATS; c++) begin
                if (send & (send_beat == 3'(c))) begin
                    tap_present[c] <= 1'b0;
                end
                if (window_valid & (window_position == 2'(c))) begin
                    tap_present[c] <= 1'b1;
                end
            end
            if (new_tap_valid) begin
                tap_present[3] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gather description, two gathers deep
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (issue_valid) begin
            info_desc[issue_parity] <= issue_desc;
            info_step[issue_parity] <= issue_step;
            info_fresh[issue_parity] <= issue_fresh;
        end
    end

    // ------------------------------------------------------------------------
    // State words
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            logic                 gated_clk;
            logic [WORD_BITS-1:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_valid[l] & (lane_beat[l] == 3'(b))),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                word <= lane_data[l];
            end

            assign state_word[b][l] = word;
        end
    end

    // ------------------------------------------------------------------------
    // Convolution words
    // ------------------------------------------------------------------------
    for (genvar c = 0; c < CONV_BEATS; c++) begin : g_conv
        logic                load;
        logic                gated_clk;
        logic [TAP_BITS-1:0] word;

        if (c == CONV_BEATS - 1) begin : g_new
            assign load = new_tap_valid;
        end else begin : g_live
            assign load = window_valid & (window_position == 2'(c));
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            word <= (c == CONV_BEATS - 1) ? new_tap_data : window_data;
        end

        assign conv_word[c] = word;
    end

    // ------------------------------------------------------------------------
    // East output register
    // ------------------------------------------------------------------------
    logic [BEAT_BITS-1:0] send_state;
    logic [TAP_BITS-1:0]  send_conv;
    logic                 output_clk;

    always_comb begin
        send_state = '0;
        for (int b = 0; b < BEATS; b++) begin
            if (send_beat == 3'(b)) begin
                for (int l = 0; l < LANES; l++) begin
                    send_state[l*WORD_BITS +: WORD_BITS] = state_word[b][l];
                end
            end
        end
        if (info_fresh[send_parity]) begin
            send_state = '0;
        end
        send_conv = '0;
        for (int c = 0; c < CONV_BEATS; c++) begin
            if (send_beat == 3'(c)) begin
                send_conv = conv_word[c];
            end
        end
    end

    // The beat index is reset with the valid so that no control output of
    // the block is unknown after reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
            gather_beat <= 3'd0;
        end else begin
            gather_valid <= send;
            if (send) begin
                gather_beat <= send_beat;
            end
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        gather_desc <= info_desc[send_parity];
        gather_step <= info_step[send_parity];
        gather_data <= {send_conv, send_state};
    end

endmodule
