// ============================================================================
// snapshot_compressor.sv
// BF16 to block-scaled INT8 compressor, one beat per cycle
// ============================================================================

module snapshot_compressor (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         compress_valid,
    input  logic [2:0]   compress_beat,
    input  logic [511:0] compress_data,
    input  logic [5:0]   compress_slot,
    input  logic [15:0]  compress_step,

    output logic         exponent_valid,
    output logic [2:0]   exponent_beat,
    output logic [15:0]  exponent_pair,
    output logic [5:0]   exponent_slot,
    output logic [15:0]  exponent_step,
    output logic [255:0] packed_word
);

    // ------------------------------------------------------------------------
    // Stage 1: input capture
    // ------------------------------------------------------------------------

    logic         stage1_valid;
    logic         stage1_clk;
    logic [2:0]   stage1_beat;
    logic [511:0] stage1_data;
    logic [5:0]   stage1_slot;
    logic [15:0]  stage1_step;

    always_ff @(posedge clk) begin
        if (reset)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= compress_valid;
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (compress_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_beat <= compress_beat;
        stage1_data <= compress_data;
        stage1_slot <= compress_slot;
        stage1_step <= compress_step;
    end

    // ------------------------------------------------------------------------
    // Block exponent search
    // ------------------------------------------------------------------------

    // A value needs E >= e - 6, and one more when its fraction is all ones,
    // because 255 / 2 rounds to 128. Infinity has e = 255 and a zero fraction,
    // so it lands on 255 like the largest finite value. NaN counts as zero.
    logic [7:0] value_need [32];
    logic [7:0] block_need [2];
    logic [7:0] block_exponent [2];

    always_comb begin
        for (int v = 0; v < 32; v++) begin
            logic [7:0] exponent_field;
            logic [6:0] fraction_field;
            exponent_field = stage1_data[16*v+7 +: 8];
            fraction_field = stage1_data[16*v +: 7];
            if (exponent_field == 8'hFF && fraction_field != 7'd0)
                value_need[v] = 8'd0;
            else
                value_need[v] = exponent_field + {7'd0, &fraction_field};
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic [7:0] level1 [8];
            logic [7:0] level2 [4];
            logic [7:0] level3 [2];
            for (int i = 0; i < 8; i++)
                level1[i] = (value_need[16*b+2*i] > value_need[16*b+2*i+1]) ? value_need[16*b+2*i] : value_need[16*b+2*i+1];
            for (int i = 0; i < 4; i++)
                level2[i] = (level1[2*i] > level1[2*i+1]) ? level1[2*i] : level1[2*i+1];
            for (int i = 0; i < 2; i++)
                level3[i] = (level2[2*i] > level2[2*i+1]) ? level2[2*i] : level2[2*i+1];
            block_need[b] = (level3[0] > level3[1]) ? level3[0] : level3[1];
            block_exponent[b] = (block_need[b] > 8'd6) ? block_need[b] - 8'd6 : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: exponents and held data
    // ------------------------------------------------------------------------

    logic         stage2_valid;
    logic         stage2_clk;
    logic [2:0]   stage2_beat;
    logic [511:0] stage2_data;
    logic [7:0]   stage2_exponent [2];
    logic [5:0]   stage2_slot;
    logic [15:0]  stage2_step;

    always_ff @(posedge clk) begin
        if (reset)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2_beat <= stage1_beat;
        stage2_data <= stage1_data;
        stage2_exponent[0] <= block_exponent[0];
        stage2_exponent[1] <= block_exponent[1];
        stage2_slot <= stage1_slot;
        stage2_step <= stage1_step;
    end

    assign exponent_valid = stage2_valid;
    assign exponent_beat = stage2_beat;
    assign exponent_pair = {stage2_exponent[1], stage2_exponent[0]};
    assign exponent_slot = stage2_slot;
    assign exponent_step = stage2_step;

    // ------------------------------------------------------------------------
    // Scale and round to nearest even
    // ------------------------------------------------------------------------

    logic [7:0] value_packed [32];

    always_comb begin
        for (int v = 0; v < 32; v++) begin
            logic       sign;
            logic [7:0] exponent_field;
            logic [6:0] fraction_field;
            logic [7:0] mantissa;
            logic [7:0] exponent_used;
            logic [9:0] shift_wide;
            logic [3:0] shift;
            logic [16:0] shifted;
            logic [7:0] whole;
            logic       round_up;
            logic [7:0] magnitude;
            sign = stage2_data[16*v+15];
            exponent_field = stage2_data[16*v+7 +: 8];
            fraction_field = stage2_data[16*v +: 7];

            // infinity as 255 x 2^120, subnormals at exponent 1
            if (exponent_field == 8'hFF) begin
                mantissa = (fraction_field == 7'd0) ? 8'hFF : 8'h00;
                exponent_used = 8'd254;
            end else if (exponent_field == 8'd0) begin
                mantissa = {1'b0, fraction_field};
                exponent_used = 8'd1;
            end else begin
                mantissa = {1'b1, fraction_field};
                exponent_used = exponent_field;
            end

            // shift is at least 1 for every nonzero value, and 9 or more clears it
            shift_wide = {2'b00, stage2_exponent[v/16]} + 10'd7 - {2'b00, exponent_used};
            shift = (shift_wide > 10'd9) ? 4'd9 : shift_wide[3:0];
            shifted = {mantissa, 9'd0} >> shift;
            whole = shifted[16:9];
            round_up = shifted[8] & ((|shifted[7:0]) | whole[0]);
            magnitude = whole + {7'd0, round_up};
            value_packed[v] = sign ? 8'd0 - magnitude : magnitude;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: packed word, write data of the staging memory
    // ------------------------------------------------------------------------

    logic stage3_clk;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        for (int v = 0; v < 32; v++)
            packed_word[8*v +: 8] <= value_packed[v];
    end

endmodule
