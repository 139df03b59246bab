// ============================================================================
// host_ahb_slave.sv
// AHB-Lite slave and fabric side of the register bridge
// ============================================================================

module host_ahb_slave (
    input  logic        hclk,
    input  logic        fabric_reset,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    input  logic        core_in_reset,
    output logic        bridge_request,
    output logic [3:0]  bridge_index,
    output logic        bridge_write,
    output logic [6:0]  bridge_wdata,
    input  logic        bridge_acknowledge,
    input  logic [31:0] bridge_rdata
);

    localparam logic [23:0] ID_BLOCK = 24'h50_5343;
    localparam logic [7:0]  ID_VERSION = 8'h04;
    localparam logic [9:0]  FIRST_CORE_INDEX = 10'd1;
    localparam logic [9:0]  LAST_CORE_INDEX = 10'd10;

    typedef enum logic [1:0] {
        IDLE,
        CORE_ACCESS,
        ERROR_FIRST,
        ERROR_SECOND
    } slave_state_t;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    slave_state_t state;
    logic         transfer;
    logic [9:0]   word_index;
    logic         core_register;
    logic         size_error;

    assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
    assign word_index = ahb_haddr[11:2];
    assign core_register = (word_index >= FIRST_CORE_INDEX) && (word_index <= LAST_CORE_INDEX);
    assign size_error = (ahb_hsize != 3'b010);

    // ------------------------------------------------------------------------
    // Version field
    // ------------------------------------------------------------------------

    // Each bit has a tie cell of its own, so that a metal-only revision can
    // change any bit.
    logic [7:0] id_version;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_version
        version_tie #(.VALUE(ID_VERSION[bit_index])) u_tie (.q(id_version[bit_index]));
    end

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    // A new request is raised only once the previous acknowledge has fallen
    // and the core is out of reset. That keeps the payload stable for any
    // request the core has already seen, even across a fabric reset.
    //
    // The write data is held on the first edge of the data phase, and the
    // request is raised no earlier than the third edge after it. A fabric
    // reset whose pin fell before that first edge has then reached the
    // slave through its synchronizer and ends the access first, so the core
    // never performs a write with data that the master drove after hresetn
    // fell.
    logic [3:0] pending_index;
    logic       pending_write;
    logic [1:0] settle_count;
    logic       settled;
    logic       raise_request;

    assign settled = (settle_count == 2'd3);
    assign raise_request = (state == CORE_ACCESS) && settled && !fabric_reset && !bridge_request && !bridge_acknowledge && !core_in_reset;

    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
            bridge_request <= 1'b0;
        end else if (transfer) begin
            if (size_error || (core_register && core_in_reset)) begin
                state <= ERROR_FIRST;
                ahb_hreadyout <= 1'b0;
                ahb_hresp <= 1'b1;
            end else if (core_register) begin
                state <= CORE_ACCESS;
                ahb_hreadyout <= 1'b0;
                ahb_hresp <= 1'b0;
            end else begin
                state <= IDLE;
                ahb_hreadyout <= 1'b1;
                ahb_hresp <= 1'b0;
                ahb_hrdata <= (!ahb_hwrite && word_index == 10'd0) ? {ID_BLOCK, id_version} : 32'd0;
            end
        end else begin
            case (state)
                CORE_ACCESS: begin
                    if (core_in_reset) begin
                        state <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                        bridge_request <= 1'b0;
                    end else if (bridge_request && bridge_acknowledge) begin
                        state <= IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= pending_write ? 32'd0 : bridge_rdata;
                        bridge_request <= 1'b0;
                    end else if (raise_request) begin
                        bridge_request <= 1'b1;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                    ahb_hreadyout <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (transfer) begin
            pending_index <= word_index[3:0];
            pending_write <= ahb_hwrite;
        end
    end

    always_ff @(posedge hclk) begin
        if (fabric_reset || transfer)
            settle_count <= 2'd0;
        else if (state == CORE_ACCESS && !settled)
            settle_count <= settle_count + 2'd1;
    end

    // No reset, like the payload: loaded on the first data-phase edge alone
    logic       hold_clk;
    logic [6:0] held_wdata;

    clock_gate u_hold_gate (
        .clk         (hclk),
        .enable      (state == CORE_ACCESS && settle_count == 2'd0),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        held_wdata <= ahb_hwdata[6:0];
    end

    // ------------------------------------------------------------------------
    // Bridge payload
    // ------------------------------------------------------------------------

    // No reset here on purpose. A fabric reset must not disturb a payload
    // that the core side may still be reading.
    logic payload_clk;

    clock_gate u_payload_gate (
        .clk         (hclk),
        .enable      (raise_request),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    // no core register has a writable bit above bit 6
    always_ff @(posedge payload_clk) begin
        bridge_index <= pending_index;
        bridge_write <= pending_write;
        bridge_wdata <= held_wdata;
    end

    // ------------------------------------------------------------------------
    // Unused inputs
    // ------------------------------------------------------------------------

    logic unused_inputs;

    assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:7]};

endmodule
