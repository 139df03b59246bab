// ============================================================================
// restore_decompressor.sv
// INT8 record words back to BF16 state beats
// ============================================================================

module restore_decompressor (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         restore_start,
    output logic         restore_busy,
    output logic         record_release,

    output logic         read_request,
    output logic [2:0]   read_word,
    input  logic         read_grant,
    input  logic [255:0] read_data,
    input  logic [127:0] record_exponents,

    output logic         restore_beat_valid,
    output logic [2:0]   restore_beat,
    output logic [511:0] restore_beat_data,
    input  logic         restore_beat_ready
);

    localparam int BEAT_DEPTH = 2;

    // ------------------------------------------------------------------------
    // Read sequencing
    // ------------------------------------------------------------------------

    logic [3:0] reads_issued;
    logic [1:0] outstanding;
    logic       consumed;
    logic       beat_taken;
    logic       room;

    assign beat_taken = restore_beat_valid && restore_beat_ready;
    assign record_release = beat_taken && restore_beat == 3'd7;
    assign room = ({1'b0, outstanding} - {2'b00, consumed}) < 3'(BEAT_DEPTH);
    assign read_request = restore_busy && reads_issued != 4'd8 && room;
    assign read_word = reads_issued[2:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            restore_busy <= 1'b0;
            reads_issued <= 4'd0;
            outstanding <= 2'd0;
            consumed <= 1'b0;
        end else begin
            if (restore_start)
                restore_busy <= 1'b1;
            else if (record_release)
                restore_busy <= 1'b0;
            if (restore_start)
                reads_issued <= 4'd0;
            else if (read_grant)
                reads_issued <= reads_issued + 4'd1;
            outstanding <= outstanding - {1'b0, consumed} + {1'b0, read_grant};
            consumed <= beat_taken;
        end
    end

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    logic         read_pending;
    logic [2:0]   pending_word;
    logic         word_valid;
    logic [2:0]   word_beat;
    logic [255:0] word_data;
    logic [15:0]  word_exponents;
    logic         word_clk;
    logic         move_word;

    assign move_word = word_valid && (!restore_beat_valid || restore_beat_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_pending <= read_grant;
            word_valid <= read_pending || (word_valid && !move_word);
        end
    end

    always_ff @(posedge clk) begin
        if (read_grant)
            pending_word <= read_word;
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_beat <= pending_word;
        word_data <= read_data;
        word_exponents <= record_exponents[16*pending_word +: 16];
    end

    // ------------------------------------------------------------------------
    // INT8 to BF16
    // ------------------------------------------------------------------------

    // q x 2^(E-127) is exact in BF16. Magnitudes of 2^128 and above are
    // clamped to 255 x 2^120 with their sign, and 2^-127 is the one
    // subnormal result.
    logic [15:0] value_bf16 [32];

    always_comb begin
        for (int v = 0; v < 32; v++) begin
            logic       sign;
            logic [7:0] packed_value;
            logic [7:0] magnitude;
            logic [7:0] exponent;
            logic [2:0] leading_zeros;
            logic [6:0] fraction;
            logic [8:0] exponent_sum;
            packed_value = word_data[8*v +: 8];
            exponent = word_exponents[8*(v/16) +: 8];
            sign = packed_value[7];
            magnitude = sign ? 8'd0 - packed_value : packed_value;

            leading_zeros = 3'd7;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (magnitude[bit_index])
                    leading_zeros = 3'(7 - bit_index);
            end
            fraction = 7'(magnitude << leading_zeros);
            exponent_sum = {1'b0, exponent} + 9'd7 - {6'd0, leading_zeros};

            if (magnitude == 8'd0)
                value_bf16[v] = 16'h0000;
            else if (exponent_sum >= 9'd255)
                value_bf16[v] = {sign, 15'h7F7F};
            else if (exponent_sum == 9'd0)
                value_bf16[v] = {sign, 15'h0040};
            else
                value_bf16[v] = {sign, exponent_sum[7:0], fraction};
        end
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    logic beat_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            restore_beat_valid <= 1'b0;
            restore_beat <= 3'd0;
        end else if (move_word) begin
            restore_beat_valid <= 1'b1;
            restore_beat <= word_beat;
        end else if (restore_beat_ready) begin
            restore_beat_valid <= 1'b0;
        end
    end

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (move_word),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        for (int v = 0; v < 32; v++)
            restore_beat_data[16*v +: 16] <= value_bf16[v];
    end

endmodule
