// ============================================================================
// range12_tb.sv
// Slot range checks at twelve state banks
// ============================================================================

`timescale 1ns/1ps

module range12_tb;

  import becrux_psc_tb_pkg::*;

  localparam int BANKS = 12;
  localparam int SLOTS = 4 * BANKS;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [31:0] scan_out;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [31:0]  in_desc = '0;
  logic [255:0] in_tap = '0;
  logic         gather_valid;
  logic [2:0]   gather_beat;
  logic [31:0]  gather_desc;
  logic [15:0]  gather_step;
  logic [767:0] gather_data;
  logic         scatter_valid = 1'b0;
  logic [5:0]   scatter_slot = '0;
  logic [2:0]   scatter_beat = '0;
  logic [511:0] scatter_data = '0;
  logic         snap_valid;
  logic         snap_first;
  logic [255:0] snap_data;
  logic         restore_ready;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  becrux_psc #(.NUM_BANKS(BANKS)) dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_desc       (in_desc),
    .in_tap        (in_tap),
    .gather_valid  (gather_valid),
    .gather_beat   (gather_beat),
    .gather_desc   (gather_desc),
    .gather_step   (gather_step),
    .gather_data   (gather_data),
    .scatter_valid (scatter_valid),
    .scatter_slot  (scatter_slot),
    .scatter_beat  (scatter_beat),
    .scatter_data  (scatter_data),
    .snap_valid    (snap_valid),
    .snap_ready    (1'b1),
    .snap_first    (snap_first),
    .snap_data     (snap_data),
    .restore_valid (1'b0),
    .restore_ready (restore_ready),
    .restore_first (1'b0),
    .restore_data  (256'h0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  initial forever #0.4545 clk = ~clk;

  initial begin
    #0.3;
    forever #0.625 hclk = ~hclk;
  end

  int failures = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 60000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Datapath model and gather checks
  // ==========================================================================

  page_t        page [SLOTS];
  logic [255:0] first_tap [SLOTS];
  logic [255:0] last_tap [SLOTS];
  int           steps_done [SLOTS];
  int           gathers = 0;
  int           gather_slot = 0;
  int           next_beat = 0;
  bit           scatter_on = 1'b1;

  typedef struct {
    longint       due;
    logic [5:0]   slot;
    logic [2:0]   beat;
    logic [511:0] data;
  } scatter_item_t;

  scatter_item_t scatter_queue [$];

  function automatic void check_beat();
    int beat;
    logic [255:0] conv;
    beat = int'(gather_beat);
    if (beat != next_beat)
      fail($sformatf("gather beat %0d where %0d was due", beat, next_beat));
    next_beat = (beat + 1) % 8;
    if (beat == 0) begin
      gathers++;
      gather_slot = int'(gather_desc[7:2]);
      if (gather_slot >= SLOTS) begin
        fail($sformatf("gather of out-of-range slot %0d", gather_slot));
        return;
      end
    end
    if (gather_slot >= SLOTS)
      return;

    if (gather_step !== 16'(steps_done[gather_slot]))
      fail($sformatf("slot %0d gather_step %0d, expected %0d", gather_slot, gather_step, steps_done[gather_slot]));
    if (steps_done[gather_slot] == 0 && gather_data[511:0] !== '0)
      fail($sformatf("fresh slot %0d gathered non-zero state", gather_slot));
    if (steps_done[gather_slot] == 1 && gather_data[511:0] !== page[gather_slot][512*beat +: 512])
      fail($sformatf("slot %0d beat %0d state changed", gather_slot, beat));
    case (beat)
      2: conv = steps_done[gather_slot] == 1 ? first_tap[gather_slot] : '0;
      3: conv = last_tap[gather_slot];
      default: conv = '0;
    endcase
    if (gather_data[767:512] !== conv)
      fail($sformatf("slot %0d beat %0d convolution field wrong", gather_slot, beat));

    if (steps_done[gather_slot] == 0 && scatter_on) begin
      scatter_item_t item;
      item.due = cycle + 12;
      item.slot = 6'(gather_slot);
      item.beat = 3'(beat);
      item.data = page[gather_slot][512*beat +: 512];
      scatter_queue.push_back(item);
    end
    if (beat == 7)
      steps_done[gather_slot]++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && gather_valid)
      check_beat();
    if (scatter_queue.size() > 0 && scatter_queue[0].due <= cycle) begin
      scatter_item_t item;
      item = scatter_queue.pop_front();
      scatter_valid <= 1'b1;
      scatter_slot <= item.slot;
      scatter_beat <= item.beat;
      scatter_data <= item.data;
    end else begin
      scatter_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Drivers act at the falling edge, where the design's outputs are settled
  task automatic send(input logic [1:0] op, input int slot, input logic [255:0] tap);
    int waited;
    @(negedge clk);
    in_valid = 1'b1;
    in_desc = {24'h00A5C3, 6'(slot), op};
    in_tap = tap;
    waited = 0;
    while (!in_ready && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("descriptor op %0d slot %0d never accepted", op, slot));
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    while (!ahb_hreadyout && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    rdata = ahb_hrdata;
    if (ahb_hresp || waited >= 400)
      fail($sformatf("AHB access to %h failed", addr));
    @(negedge hclk);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    ahb_access(1'b0, addr, '0, rdata);
    if (rdata !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, rdata, expected));
  endtask

  task automatic settle(input int count);
    repeat (count) @(posedge clk);
    while (scatter_queue.size() > 0)
      @(posedge clk);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] rdata;
    for (int s = 0; s < SLOTS; s++) begin
      page[s] = random_page(64'h1200 + 64'(s));
      first_tap[s] = {4{mix64(64'h7A90 + 64'(s))}};
      steps_done[s] = 0;
    end
    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (10) @(posedge clk);

    expect_register(REG_PARAMS, {16'h0, 8'(SLOTS), 3'b000, 5'(BANKS)});

    // Every valid page gets its own state
    for (int s = 0; s < SLOTS; s++) begin
      send(OP_START, s, '0);
      last_tap[s] = first_tap[s];
      send(OP_STEP, s, first_tap[s]);
    end
    settle(100);
    expect_register(REG_ERROR, 32'h0);

    // Out-of-range descriptors, each op, dropped
    scatter_on = 1'b0;
    for (int s = SLOTS; s < 64; s++) begin
      send(OP_START, s, '1);
      send(OP_PRIME, s, '1);
      send(OP_STEP, s, '1);
      send(OP_RESTORE, s, '1);
    end
    settle(50);
    if (gathers != SLOTS)
      fail($sformatf("%0d gathers, expected %0d", gathers, SLOTS));
    expect_register(REG_ERROR, 32'h01);

    // Out-of-range scatter beats, dropped
    for (int s = SLOTS; s < 64; s++)
      for (int b = 0; b < 8; b++) begin
        scatter_item_t item;
        item.due = cycle + 2;
        item.slot = 6'(s);
        item.beat = 3'(b);
        item.data = '1;
        scatter_queue.push_back(item);
      end
    settle(50);
    expect_register(REG_ERROR, 32'h03);
    ahb_access(1'b1, REG_ERROR, 32'h3F, rdata);
    expect_register(REG_ERROR, 32'h00);

    // Pages and windows of valid slots untouched
    for (int s = 0; s < SLOTS; s++) begin
      last_tap[s] = {4{mix64(64'h7B00 + 64'(s))}};
      send(OP_STEP, s, last_tap[s]);
    end
    settle(100);
    if (gathers != 2 * SLOTS)
      fail($sformatf("%0d gathers, expected %0d", gathers, 2 * SLOTS));
    expect_register(REG_ERROR, 32'h0);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
