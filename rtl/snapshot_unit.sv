// ============================================================================
// snapshot_unit.sv
// Snapshot compression and drain, restore ingress and decompression
// ============================================================================

module snapshot_unit #(
    parameter int NUM_BANKS = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    output logic         snap_valid,
    output logic         snap_first,
    output logic [255:0] snap_data,
    input  logic         snap_ready,

    input  logic         restore_valid,
    input  logic         restore_first,
    input  logic [255:0] restore_data,
    output logic         restore_ready,

    output logic         credit_ok,
    input  logic         credit_take,
    input  logic         compress_valid,
    input  logic [2:0]   compress_beat,
    input  logic [511:0] compress_data,
    input  logic [5:0]   compress_slot,
    input  logic [15:0]  compress_step,

    output logic         record_ok,
    output logic [15:0]  record_step,
    output logic [7:0]   record_slot,
    input  logic         restore_start,
    input  logic         restore_discard,
    output logic         restore_beat_valid,
    output logic [2:0]   restore_beat,
    output logic [511:0] restore_beat_data,
    input  logic         restore_beat_ready,

    output logic         snapshot_sent,
    output logic         frame_error
);

    // ------------------------------------------------------------------------
    // Snapshot path
    // ------------------------------------------------------------------------

    logic         exponent_valid;
    logic [2:0]   exponent_beat;
    logic [15:0]  exponent_pair;
    logic [5:0]   exponent_slot;
    logic [15:0]  exponent_step;
    logic [255:0] packed_word;

    snapshot_compressor u_compressor (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .compress_valid (compress_valid),
        .compress_beat  (compress_beat),
        .compress_data  (compress_data),
        .compress_slot  (compress_slot),
        .compress_step  (compress_step),
        .exponent_valid (exponent_valid),
        .exponent_beat  (exponent_beat),
        .exponent_pair  (exponent_pair),
        .exponent_slot  (exponent_slot),
        .exponent_step  (exponent_step),
        .packed_word    (packed_word)
    );

    snapshot_staging u_snapshot_staging (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .credit_ok      (credit_ok),
        .credit_take    (credit_take),
        .exponent_valid (exponent_valid),
        .exponent_beat  (exponent_beat),
        .exponent_pair  (exponent_pair),
        .exponent_slot  (exponent_slot),
        .exponent_step  (exponent_step),
        .packed_word    (packed_word),
        .snap_valid     (snap_valid),
        .snap_first     (snap_first),
        .snap_data      (snap_data),
        .snap_ready     (snap_ready),
        .snapshot_sent  (snapshot_sent)
    );

    // ------------------------------------------------------------------------
    // Restore path
    // ------------------------------------------------------------------------

    logic         record_complete;
    logic [127:0] record_exponents;
    logic         record_release;
    logic         restore_busy;
    logic         read_request;
    logic [2:0]   read_word;
    logic         read_grant;
    logic [255:0] read_data;

    restore_ingress u_restore_ingress (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .restore_valid    (restore_valid),
        .restore_first    (restore_first),
        .restore_data     (restore_data),
        .restore_ready    (restore_ready),
        .frame_error      (frame_error),
        .record_complete  (record_complete),
        .record_step      (record_step),
        .record_slot      (record_slot),
        .record_exponents (record_exponents),
        .record_start     (restore_start | restore_discard),
        .record_release   (record_release | restore_discard),
        .read_request     (read_request),
        .read_word        (read_word),
        .read_grant       (read_grant),
        .read_data        (read_data)
    );

    restore_decompressor u_decompressor (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .restore_start      (restore_start),
        .restore_busy       (restore_busy),
        .record_release     (record_release),
        .read_request       (read_request),
        .read_word          (read_word),
        .read_grant         (read_grant),
        .read_data          (read_data),
        .record_exponents   (record_exponents),
        .restore_beat_valid (restore_beat_valid),
        .restore_beat       (restore_beat),
        .restore_beat_data  (restore_beat_data),
        .restore_beat_ready (restore_beat_ready)
    );

    // one record at a time, so record_step stays put until its last beat
    assign record_ok = record_complete && !restore_busy;

    // ------------------------------------------------------------------------
    // Interface assertions
    // ------------------------------------------------------------------------

    credit_taken_when_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) !credit_take || credit_ok);
    restore_started_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0) !restore_start || record_ok);
    record_discarded_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0) !restore_discard || (record_ok && !restore_start));
    compress_slot_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0) !compress_valid || {1'b0, compress_slot} < 7'(4 * NUM_BANKS));

endmodule
