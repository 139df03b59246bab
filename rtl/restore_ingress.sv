// ============================================================================
// restore_ingress.sv
// Restore record framing, header FIFO and staging memory
// ============================================================================

module restore_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         restore_valid,
    input  logic         restore_first,
    input  logic [255:0] restore_data,
    output logic         restore_ready,
    output logic         frame_error,

    output logic         record_complete,
    output logic [15:0]  record_step,
    output logic [7:0]   record_slot,
    output logic [127:0] record_exponents,
    input  logic         record_start,
    input  logic         record_release,

    input  logic         read_request,
    input  logic [2:0]   read_word,
    output logic         read_grant,
    output logic [255:0] read_data
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic         word_valid;
    logic         word_first;
    logic [255:0] word_data;
    logic         input_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
        end else begin
            word_valid <= restore_valid & restore_ready;
            word_first <= restore_first;
        end
    end

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (restore_ready),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        word_data <= restore_data;
    end

    // ------------------------------------------------------------------------
    // Record framing
    // ------------------------------------------------------------------------

    // After a core reset the ingress stays unsynchronized and drops data
    // words without a flag, because the DMA may still be finishing a record
    // that the reset cut.
    logic       synchronized;
    logic       record_open;
    logic [2:0] word_count;
    logic [2:0] write_pointer;
    logic [2:0] head_pointer;
    logic [3:0] records_held;
    logic [3:0] records_complete;

    logic       header_write;
    logic       data_write;
    logic       stray_word;
    logic       record_done;

    assign header_write = word_valid && word_first;
    assign data_write = word_valid && !word_first && record_open;
    assign stray_word = word_valid && !word_first && !record_open && synchronized;
    assign record_done = data_write && word_count == 3'd7;

    logic       record_open_next;
    logic [2:0] word_count_next;
    logic [3:0] records_held_next;

    always_comb begin
        record_open_next = record_open;
        word_count_next = word_count;
        records_held_next = records_held;
        if (header_write) begin
            record_open_next = 1'b1;
            word_count_next = 3'd0;
            if (!record_open)
                records_held_next = records_held_next + 4'd1;
        end else if (data_write) begin
            record_open_next = !record_done;
            word_count_next = word_count + 3'd1;
        end
        if (record_release)
            records_held_next = records_held_next - 4'd1;
    end

    // The word taken at the port on this edge is registered on the same
    // edge and acts on the framing one cycle later. The next ready counts it
    // as well, so that ready falls only when the staging will be full with no
    // record open: a header taken opens a record, and a data word taken
    // closes the open record only when it is that record's eighth.
    logic port_take;
    logic restore_ready_next;

    assign port_take = restore_valid && restore_ready;

    always_comb begin
        if (port_take && restore_first)
            restore_ready_next = 1'b1;
        else if (port_take && record_open_next)
            restore_ready_next = word_count_next != 3'd7 || records_held_next != 4'd8;
        else
            restore_ready_next = record_open_next || records_held_next != 4'd8;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            synchronized <= 1'b0;
            record_open <= 1'b0;
            word_count <= 3'd0;
            write_pointer <= 3'd0;
            head_pointer <= 3'd0;
            records_held <= 4'd0;
            records_complete <= 4'd0;
            restore_ready <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            synchronized <= synchronized | header_write;
            record_open <= record_open_next;
            word_count <= word_count_next;
            records_held <= records_held_next;
            restore_ready <= restore_ready_next;
            frame_error <= (header_write && record_open) || stray_word;
            if (record_done)
                write_pointer <= write_pointer + 3'd1;
            if (record_release)
                head_pointer <= head_pointer + 3'd1;
            records_complete <= records_complete + {3'd0, record_done} - {3'd0, record_start};
        end
    end

    assign record_complete = (records_complete != 4'd0);

    // ------------------------------------------------------------------------
    // Header FIFO
    // ------------------------------------------------------------------------

    logic [127:0] header_exponents [8];
    logic [15:0]  header_step [8];
    logic [7:0]   header_slot [8];

    for (genvar entry = 0; entry < 8; entry++) begin : g_header
        logic         entry_clk;
        logic [127:0] exponents;
        logic [15:0]  step;
        logic [7:0]   slot;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (header_write && write_pointer == entry),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            exponents <= word_data[127:0];
            step <= word_data[159:144];
            slot <= word_data[135:128];
        end

        assign header_exponents[entry] = exponents;
        assign header_step[entry] = step;
        assign header_slot[entry] = slot;
    end

    assign record_exponents = header_exponents[head_pointer];
    assign record_step = header_step[head_pointer];
    assign record_slot = header_slot[head_pointer];

    // ------------------------------------------------------------------------
    // Staging memory
    // ------------------------------------------------------------------------

    // Data words are written straight from the input register, so reads for
    // the decompressor take the cycles without a write.
    logic       memory_enable;
    logic [5:0] memory_address;

    assign read_grant = read_request && !data_write;
    assign memory_enable = data_write || read_grant;
    assign memory_address = data_write ? {write_pointer, word_count} : {head_pointer, read_word};

    staging_sram u_restore_sram (
        .clk     (clk),
        .ce_in   (memory_enable),
        .we_in   (data_write),
        .addr_in (memory_address),
        .wd_in   (word_data),
        .rd_out  (read_data)
    );

endmodule
