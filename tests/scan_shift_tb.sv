// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 96;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // Functional inputs rest low and both resets stay asserted, because the
  // scan flops take SI alone while scan_en is high.
  becrux_psc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b0),
    .hresetn       (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_desc       (32'h0),
    .in_tap        (256'h0),
    .gather_valid  (),
    .gather_beat   (),
    .gather_desc   (),
    .gather_step   (),
    .gather_data   (),
    .scatter_valid (1'b0),
    .scatter_slot  (6'h0),
    .scatter_beat  (3'h0),
    .scatter_data  (512'h0),
    .snap_valid    (),
    .snap_ready    (1'b0),
    .snap_first    (),
    .snap_data     (),
    .restore_valid (1'b0),
    .restore_ready (),
    .restore_first (1'b0),
    .restore_data  (256'h0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'h0),
    .ahb_hsize     (3'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // ------------------------------------------------------------------ patterns
  // Each chain gets its own sequence, so that swapped or merged chains differ.
  bit pattern [SCAN_CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = state[0];
      end
    end
  end

  // ------------------------------------------------------------------ shift
  int mismatches [SCAN_CHAINS];
  int first_known [SCAN_CHAINS];

  initial begin
    automatic int longest = 0;
    automatic int failed = 0;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_known[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    #1;

    // Data changes at the falling edge and scan_out is read there, one
    // rising edge after the bit went in.
    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = edges <= PATTERN_BITS ? pattern[chain][edges - 1] : 1'b0;
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        automatic int index = edges - CHAIN_LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edges;
        if (index >= 0 && index < PATTERN_BITS
            && scan_out[chain] !== (pattern[chain][index] ^ CHAIN_INVERTS[chain])) begin
          if (mismatches[chain] == 0)
            $display("chain %0d: bit %0d out as %b after %0d edges, expected %b", chain, index,
                     scan_out[chain], edges, pattern[chain][index] ^ CHAIN_INVERTS[chain]);
          mismatches[chain]++;
        end
      end
    end

    // ---------------------------------------------------------------- verdict
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic bit good = mismatches[chain] == 0 && first_known[chain] == CHAIN_LENGTH[chain];
      $display("chain %2d %s %4d flops %s known after %4d edges  %4d mismatches  %s", chain,
               CHAIN_ON_HCLK[chain] ? "hclk" : " clk", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "true     ", first_known[chain],
               mismatches[chain], good ? "pass" : "FAIL");
      if (!good) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, SCAN_CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", SCAN_CHAINS);
    end
    $finish;
  end

endmodule
