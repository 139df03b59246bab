// ============================================================================
// snapshot_staging.sv
// Snapshot header FIFO, staging memory and north drain
// ============================================================================

module snapshot_staging (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    output logic         credit_ok,
    input  logic         credit_take,

    input  logic         exponent_valid,
    input  logic [2:0]   exponent_beat,
    input  logic [15:0]  exponent_pair,
    input  logic [5:0]   exponent_slot,
    input  logic [15:0]  exponent_step,
    input  logic [255:0] packed_word,

    output logic         snap_valid,
    output logic         snap_first,
    output logic [255:0] snap_data,
    input  logic         snap_ready,
    output logic         snapshot_sent
);

    localparam int OUTPUT_DEPTH = 3;

    // ------------------------------------------------------------------------
    // Record credits
    // ------------------------------------------------------------------------

    logic [3:0] records_held;
    logic [3:0] records_held_next;
    logic       record_release;

    always_comb begin
        records_held_next = records_held;
        if (credit_take)
            records_held_next = records_held_next + 4'd1;
        if (record_release)
            records_held_next = records_held_next - 4'd1;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            records_held <= 4'd0;
            credit_ok <= 1'b0;
        end else begin
            records_held <= records_held_next;
            credit_ok <= (records_held_next != 4'd8);
        end
    end

    // ------------------------------------------------------------------------
    // Header FIFO
    // ------------------------------------------------------------------------

    logic [2:0]   fill_pointer;
    logic [127:0] header_exponents [8];
    logic [5:0]   header_slot [8];
    logic [15:0]  header_step [8];

    always_ff @(posedge clk) begin
        if (reset)
            fill_pointer <= 3'd0;
        else if (exponent_valid && exponent_beat == 3'd7)
            fill_pointer <= fill_pointer + 3'd1;
    end

    // One gate per entry and beat, so the exponent flops need no hold mux.
    for (genvar entry = 0; entry < 8; entry++) begin : g_header
        logic [127:0] exponents;
        logic [5:0]   slot;
        logic [15:0]  step;

        for (genvar beat = 0; beat < 8; beat++) begin : g_beat
            logic        beat_clk;
            logic [15:0] pair;

            clock_gate u_beat_gate (
                .clk         (clk),
                .enable      (exponent_valid && fill_pointer == entry && exponent_beat == beat),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always_ff @(posedge beat_clk) begin
                pair <= exponent_pair;
            end

            assign exponents[16*beat +: 16] = pair;

            if (beat == 0) begin : g_first
                always_ff @(posedge beat_clk) begin
                    slot <= exponent_slot;
                    step <= exponent_step;
                end
            end
        end

        assign header_exponents[entry] = exponents;
        assign header_slot[entry] = slot;
        assign header_step[entry] = step;
    end

    // ------------------------------------------------------------------------
    // Staging memory port
    // ------------------------------------------------------------------------

    // Address, enable and write data come straight from flops. A write is
    // known one cycle ahead from the compressor, so reads take only the
    // cycles that no write claims.
    logic         memory_enable;
    logic         memory_write;
    logic [5:0]   memory_address;
    logic         memory_last_write;
    logic [255:0] memory_read_data;
    logic         issue_read;
    logic [2:0]   issue_record;
    logic [3:0]   issue_item;

    always_ff @(posedge clk) begin
        if (reset) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_last_write <= 1'b0;
        end else begin
            memory_enable <= exponent_valid | issue_read;
            memory_write <= exponent_valid;
            memory_last_write <= exponent_valid && exponent_beat == 3'd7;
        end
    end

    always_ff @(posedge clk) begin
        if (exponent_valid)
            memory_address <= {fill_pointer, exponent_beat};
        else if (issue_read)
            memory_address <= {issue_record, issue_item[2:0] - 3'd1};
    end

    staging_sram u_snapshot_sram (
        .clk     (clk),
        .ce_in   (memory_enable),
        .we_in   (memory_write),
        .addr_in (memory_address),
        .wd_in   (packed_word),
        .rd_out  (memory_read_data)
    );

    // ------------------------------------------------------------------------
    // Drain issue
    // ------------------------------------------------------------------------

    // A record can be drained once its eighth word is in the memory. Each
    // record is issued as nine items, the header and then the eight reads.
    logic [3:0] committed_count;
    logic [3:0] issue_pointer;
    logic       record_waiting;
    logic [1:0] outstanding;
    logic       output_room;
    logic       issue_header;
    logic       issue_any;
    logic       accepted;

    always_ff @(posedge clk) begin
        if (reset)
            committed_count <= 4'd0;
        else if (memory_last_write)
            committed_count <= committed_count + 4'd1;
    end

    assign issue_record = issue_pointer[2:0];
    assign record_waiting = (committed_count != issue_pointer);
    assign output_room = ({1'b0, outstanding} - {2'b00, accepted}) < 3'(OUTPUT_DEPTH);
    assign issue_header = record_waiting && output_room && issue_item == 4'd0;
    assign issue_read = record_waiting && output_room && issue_item != 4'd0 && !exponent_valid;
    assign issue_any = issue_header | issue_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_pointer <= 4'd0;
            issue_item <= 4'd0;
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding - {1'b0, accepted} + {1'b0, issue_any};
            if (issue_any && issue_item == 4'd8) begin
                issue_item <= 4'd0;
                issue_pointer <= issue_pointer + 4'd1;
            end else if (issue_any) begin
                issue_item <= issue_item + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read tags
    // ------------------------------------------------------------------------

    // Headers ride the same two-stage tag pipe as memory reads, so items
    // arrive in issue order.
    logic       tag1_valid;
    logic       tag1_header;
    logic       tag1_last;
    logic [2:0] tag1_record;
    logic       tag2_valid;
    logic       tag2_header;
    logic       tag2_last;
    logic [2:0] tag2_record;

    always_ff @(posedge clk) begin
        if (reset) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= issue_any;
            tag2_valid <= tag1_valid;
        end
    end

    always_ff @(posedge clk) begin
        tag1_header <= issue_header;
        tag1_last <= (issue_item == 4'd8);
        tag1_record <= issue_record;
        tag2_header <= tag1_header;
        tag2_last <= tag1_last;
        tag2_record <= tag1_record;
    end

    assign record_release = tag2_valid & tag2_last;

    // ------------------------------------------------------------------------
    // Item assembly
    // ------------------------------------------------------------------------

    logic [255:0] header_word;
    logic [255:0] item_data;

    always_comb begin
        header_word = '0;
        header_word[127:0] = header_exponents[tag2_record];
        header_word[133:128] = header_slot[tag2_record];
        header_word[159:144] = header_step[tag2_record];
    end

    assign item_data = tag2_header ? header_word : memory_read_data;

    // ------------------------------------------------------------------------
    // North output register and skid entries
    // ------------------------------------------------------------------------

    // snap_ready only steers these load enables. Everything upstream sees the
    // registered acceptance, so the two skid entries cover the three items
    // that can be in flight.
    logic         skid_valid [2];
    logic         skid_first [2];
    logic         skid_last [2];
    logic [255:0] skid_data [2];
    logic         snap_last;
    logic         output_free;
    logic         take_skid;
    logic         take_item;
    logic         push_item;

    assign output_free = !snap_valid || snap_ready;
    assign take_skid = output_free && skid_valid[0];
    assign take_item = output_free && !skid_valid[0] && tag2_valid;
    assign push_item = tag2_valid && !take_item;

    always_ff @(posedge clk) begin
        if (reset) begin
            snap_valid <= 1'b0;
            snap_first <= 1'b0;
            snap_last <= 1'b0;
        end else if (take_skid) begin
            snap_valid <= 1'b1;
            snap_first <= skid_first[0];
            snap_last <= skid_last[0];
        end else if (take_item) begin
            snap_valid <= 1'b1;
            snap_first <= tag2_header;
            snap_last <= tag2_last;
        end else if (output_free) begin
            snap_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_skid)
            snap_data <= skid_data[0];
        else if (take_item)
            snap_data <= item_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid[0] <= 1'b0;
            skid_valid[1] <= 1'b0;
        end else begin
            if (take_skid) begin
                skid_valid[0] <= skid_valid[1] | push_item;
                skid_valid[1] <= skid_valid[1] & push_item;
            end else if (push_item) begin
                skid_valid[0] <= 1'b1;
                skid_valid[1] <= skid_valid[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_skid && skid_valid[1]) begin
            skid_first[0] <= skid_first[1];
            skid_last[0] <= skid_last[1];
            skid_data[0] <= skid_data[1];
        end else if ((take_skid || !skid_valid[0]) && push_item) begin
            skid_first[0] <= tag2_header;
            skid_last[0] <= tag2_last;
            skid_data[0] <= item_data;
        end
        if (push_item && (take_skid ? skid_valid[1] : skid_valid[0])) begin
            skid_first[1] <= tag2_header;
            skid_last[1] <= tag2_last;
            skid_data[1] <= item_data;
        end
    end

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            accepted <= 1'b0;
            snapshot_sent <= 1'b0;
        end else begin
            accepted <= snap_valid & snap_ready;
            snapshot_sent <= snap_valid & snap_ready & snap_last;
        end
    end

endmodule
