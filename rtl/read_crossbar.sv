// ============================================================================
// read_crossbar.sv
// Column and centre muxes from banks to lanes
// ============================================================================

module read_crossbar
    import psc_pkg::*;
#(
    parameter int NUM_BANKS = 16
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Lane tags from the scheduler
    input  logic [LANES-1:0]     lane_valid,
    input  logic [2:0]           lane_beat [LANES],
    input  logic [BANK_BITS-1:0] lane_bank [LANES],

    // Read data registers beside the banks
    input  logic [WORD_BITS-1:0] bank_data [NUM_BANKS],

    // Assembly write port
    output logic [LANES-1:0]     write_valid,
    output logic [2:0]           write_beat [LANES],
    output logic [WORD_BITS-1:0] write_data [LANES]
);

    localparam int EAST_BANKS = NUM_BANKS - WEST_BANKS;
    localparam int TAG_STAGES = 3;

    // ------------------------------------------------------------------------
    // Tag pipeline, in step with the port, macro and read data stages
    // ------------------------------------------------------------------------
    logic [LANES-1:0]     tag_valid [TAG_STAGES];
    logic [2:0]           tag_beat  [TAG_STAGES][LANES];
    logic [BANK_BITS-1:0] tag_bank  [TAG_STAGES][LANES];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < TAG_STAGES; s++) begin
                tag_valid[s] <= '0;
            end
        end else begin
            tag_valid[0] <= lane_valid;
            for (int s = 1; s < TAG_STAGES; s++) begin
                tag_valid[s] <= tag_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        tag_beat[0] <= lane_beat;
        tag_bank[0] <= lane_bank;
        for (int s = 1; s < TAG_STAGES; s++) begin
            tag_beat[s] <= tag_beat[s-1];
            tag_bank[s] <= tag_bank[s-1];
        end
    end

    // ------------------------------------------------------------------------
    // Column muxes at the inner edge of each bank column
    // ------------------------------------------------------------------------
    logic [BANK_BITS-1:0] last_bank [LANES];
    logic [LANES-1:0]     last_valid;
    logic [LANES-1:0]     west_load;
    logic [LANES-1:0]     east_load;
    logic [WORD_BITS-1:0] west_mux [LANES];
    logic [WORD_BITS-1:0] east_mux [LANES];
    logic [WORD_BITS-1:0] west_column [LANES];
    logic [WORD_BITS-1:0] east_column [LANES];
    logic [LANES-1:0]     centre_valid;
    logic [LANES-1:0]     centre_east;
    logic [2:0]           centre_beat [LANES];

    assign last_bank = tag_bank[TAG_STAGES-1];
    assign last_valid = tag_valid[TAG_STAGES-1];

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            west_load[l] = last_valid[l] & (32'(last_bank[l]) < WEST_BANKS);
            east_load[l] = last_valid[l] & (32'(last_bank[l]) >= WEST_BANKS);
            west_mux[l] = '0;
            for (int k = 0; k < WEST_BANKS; k++) begin
                if (last_bank[l] == BANK_BITS'(k)) begin
                    west_mux[l] = west_mux[l] | bank_data[k];
                end
            end
            east_mux[l] = '0;
            for (int k = 0; k < EAST_BANKS; k++) begin
                if (last_bank[l] == BANK_BITS'(WEST_BANKS + k)) begin
                    east_mux[l] = east_mux[l] | bank_data[WEST_BANKS + k];
                end
            end
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic                 west_clk;
        logic                 east_clk;
        logic [WORD_BITS-1:0] west_word;
        logic [WORD_BITS-1:0] east_word;

        clock_gate u_west_gate (
            .clk         (clk),
            .enable      (west_load[l]),
            .test_enable (scan_en),
            .gated_clk   (west_clk)
        );

        clock_gate u_east_gate (
            .clk         (clk),
            .enable      (east_load[l]),
            .test_enable (scan_en),
            .gated_clk   (east_clk)
        );

        always_ff @(posedge west_clk) begin
            west_word <= west_mux[l];
        end

        always_ff @(posedge east_clk) begin
            east_word <= east_mux[l];
        end

        assign west_column[l] = west_word;
        assign east_column[l] = east_word;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            centre_valid <= '0;
        end else begin
            centre_valid <= last_valid;
        end
    end

    always_ff @(posedge clk) begin
        centre_east <= east_load;
        centre_beat <= tag_beat[TAG_STAGES-1];
    end

    // ------------------------------------------------------------------------
    // Centre mux into the assembly slots
    // ------------------------------------------------------------------------
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            write_valid[l] = centre_valid[l];
            write_beat[l] = centre_beat[l];
            write_data[l] = centre_east[l] ? east_column[l] : west_column[l];
        end
    end

endmodule
