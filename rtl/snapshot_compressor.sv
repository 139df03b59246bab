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
    // Exponent search, first half
    // ------------------------------------------------------------------------

    // A value needs E >= e - 6, and one more when its fraction is all ones,
    // because 255 / 2 rounds to 128. The search compares {e, all ones} keys
    // instead of adding, since the largest key gives the largest need: a key
    // with a smaller e needs at most the winning e. Infinity has e = 255 and
    // a zero fraction, so it lands on 255 like the largest finite value. NaN
    // counts as zero.
    logic [8:0] value_key [32];
    logic [8:0] group_key [8];

    always_comb begin
        for (int v = 0; v < 32; v++) begin
            logic [7:0] exponent_field;
            logic [6:0] fraction_field;
            exponent_field = stage1_data[16*v+7 +: 8];
            fraction_field = stage1_data[16*v +: 7];
            if (exponent_field == 8'hFF && fraction_field != 7'd0)
                value_key[v] = 9'd0;
            else
                value_key[v] = {exponent_field, &fraction_field};
        end
    end

    always_comb begin
        for (int g = 0; g < 8; g++) begin
            logic [8:0] level1 [2];
            for (int i = 0; i < 2; i++)
                level1[i] = (value_key[4*g+2*i] > value_key[4*g+2*i+1]) ? value_key[4*g+2*i] : value_key[4*g+2*i+1];
            group_key[g] = (level1[0] > level1[1]) ? level1[0] : level1[1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: group keys and held data
    // ------------------------------------------------------------------------

    logic         stage2_valid;
    logic         stage2_clk;
    logic [2:0]   stage2_beat;
    logic [511:0] stage2_data;
    logic [8:0]   stage2_group_key [8];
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
        for (int g = 0; g < 8; g++)
            stage2_group_key[g] <= group_key[g];
        stage2_slot <= stage1_slot;
        stage2_step <= stage1_step;
    end

    // ------------------------------------------------------------------------
    // Exponent search, second half
    // ------------------------------------------------------------------------

    logic [7:0] block_exponent [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic [8:0] level3 [2];
            logic [8:0] block_key;
            logic [7:0] block_need;
            for (int i = 0; i < 2; i++)
                level3[i] = (stage2_group_key[4*b+2*i] > stage2_group_key[4*b+2*i+1]) ? stage2_group_key[4*b+2*i] : stage2_group_key[4*b+2*i+1];
            block_key = (level3[0] > level3[1]) ? level3[0] : level3[1];
            block_need = block_key[8:1] + {7'd0, block_key[0]};
            block_exponent[b] = (block_need > 8'd6) ? block_need - 8'd6 : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Value decode
    // ------------------------------------------------------------------------

    logic [7:0] value_mantissa [32];
    logic [7:0] value_exponent [32];

    // infinity as 255 x 2^120, subnormals at exponent 1
    always_comb begin
        for (int v = 0; v < 32; v++) begin
            logic [7:0] exponent_field;
            logic [6:0] fraction_field;
            exponent_field = stage2_data[16*v+7 +: 8];
            fraction_field = stage2_data[16*v +: 7];
            if (exponent_field == 8'hFF) begin
                value_mantissa[v] = (fraction_field == 7'd0) ? 8'hFF : 8'h00;
                value_exponent[v] = 8'd254;
            end else if (exponent_field == 8'd0) begin
                value_mantissa[v] = {1'b0, fraction_field};
                value_exponent[v] = 8'd1;
            end else begin
                value_mantissa[v] = {1'b1, fraction_field};
                value_exponent[v] = exponent_field;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: exponents and decoded values
    // ------------------------------------------------------------------------

    logic         stage3_valid;
    logic         stage3_clk;
    logic [2:0]   stage3_beat;
    logic         stage3_sign [32];
    logic [7:0]   stage3_mantissa [32];
    logic [7:0]   stage3_value_exponent [32];
    logic [7:0]   stage3_exponent [2];
    logic [8:0]   stage3_clear_limit [2];
    logic [3:0]   stage3_shift_base [2];
    logic [5:0]   stage3_slot;
    logic [15:0]  stage3_step;

    always_ff @(posedge clk) begin
        if (reset)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
    end

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // The shift E + 7 - e clears the value from 9 on, that is for e < E - 2.
    // Below that it fits in four bits, so only E + 7 modulo 16 and the
    // clearing limit are carried instead of a full subtraction per value.
    always_ff @(posedge stage3_clk) begin
        stage3_beat <= stage2_beat;
        for (int v = 0; v < 32; v++) begin
            stage3_sign[v] <= stage2_data[16*v+15];
            stage3_mantissa[v] <= value_mantissa[v];
            stage3_value_exponent[v] <= value_exponent[v];
        end
        for (int b = 0; b < 2; b++) begin
            stage3_exponent[b] <= block_exponent[b];
            stage3_clear_limit[b] <= {1'b0, block_exponent[b]} - 9'd2;
            stage3_shift_base[b] <= block_exponent[b][3:0] + 4'd7;
        end
        stage3_slot <= stage2_slot;
        stage3_step <= stage2_step;
    end

    assign exponent_valid = stage3_valid;
    assign exponent_beat = stage3_beat;
    assign exponent_pair = {stage3_exponent[1], stage3_exponent[0]};
    assign exponent_slot = stage3_slot;
    assign exponent_step = stage3_step;

    // ------------------------------------------------------------------------
    // Scale and round to nearest even
    // ------------------------------------------------------------------------

    logic [7:0] value_packed [32];

    always_comb begin
        for (int v = 0; v < 32; v++) begin
            logic        clear;
            logic [3:0]  shift;
            logic [16:0] shifted;
            logic [7:0]  whole;
            logic        round_up;
            clear = $signed({1'b0, stage3_value_exponent[v]}) < $signed(stage3_clear_limit[v/16]);
            shift = stage3_shift_base[v/16] - stage3_value_exponent[v][3:0];
            shifted = {stage3_mantissa[v], 9'd0} >> shift;
            whole = shifted[16:9];
            round_up = shifted[8] & ((|shifted[7:0]) | whole[0]);

            // -(whole + r) is ~whole + !r, so one adder serves both signs
            if (clear)
                value_packed[v] = 8'd0;
            else
                value_packed[v] = (whole ^ {8{stage3_sign[v]}}) + {7'd0, round_up ^ stage3_sign[v]};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: packed word, write data of the staging memory
    // ------------------------------------------------------------------------

    logic stage4_clk;

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        for (int v = 0; v < 32; v++)
            packed_word[8*v +: 8] <= value_packed[v];
    end

endmodule
