// ============================================================================
// reset_x_tb.sv
// Control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD    = 0.909;
  localparam realtime HCLK_PERIOD   = 1.250;
  localparam int      CORE_CYCLES   = 80;
  localparam int      FABRIC_CYCLES = 16;
  localparam int      CHECK_CYCLES  = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic       in_ready;
  logic       gather_valid;
  logic [2:0] gather_beat;
  logic       snap_valid;
  logic       snap_first;
  logic       restore_ready;
  logic       ahb_hreadyout;
  logic       ahb_hresp;

  // Every input is idle and scan is off, so only the resets give the
  // registers their values.
  becrux_psc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_desc       (32'h0),
    .in_tap        (256'h0),
    .gather_valid  (gather_valid),
    .gather_beat   (gather_beat),
    .gather_desc   (),
    .gather_step   (),
    .gather_data   (),
    .scatter_valid (1'b0),
    .scatter_slot  (6'h0),
    .scatter_beat  (3'h0),
    .scatter_data  (512'h0),
    .snap_valid    (snap_valid),
    .snap_ready    (1'b0),
    .snap_first    (snap_first),
    .snap_data     (),
    .restore_valid (1'b0),
    .restore_ready (restore_ready),
    .restore_first (1'b0),
    .restore_data  (256'h0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'h0),
    .ahb_hsize     (3'h2),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    ()
  );

  // ------------------------------------------------------------------ resets
  // Each reset is held for its minimum length and ends inside the block on
  // the second edge of its clock after release.
  bit core_ended = 1'b0;
  bit fabric_ended = 1'b0;
  bit core_done = 1'b0;

  initial begin
    repeat (FABRIC_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    fabric_ended = 1'b1;
  end

  initial begin
    repeat (CORE_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    core_ended = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    core_done = 1'b1;
  end

  // ------------------------------------------------------------------ checks
  int unknown [string];
  int core_checks = 0;
  int fabric_checks = 0;

  function automatic void expect_known(string name, logic [2:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("%t: %s is unknown after reset", $realtime, name);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_ended && !core_done) begin
      core_checks++;
      expect_known("in_ready", in_ready);
      expect_known("gather_valid", gather_valid);
      expect_known("gather_beat", gather_beat);
      expect_known("snap_valid", snap_valid);
      expect_known("snap_first", snap_first);
      expect_known("restore_ready", restore_ready);
    end
  end

  always @(negedge hclk) begin
    if (fabric_ended && !core_done) begin
      fabric_checks++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // ------------------------------------------------------------------ verdict
  initial begin
    $timeformat(-9, 3, " ns", 10);
    wait (core_done);
    $display("%0d core and %0d fabric samples after reset", core_checks, fabric_checks);
    foreach (unknown[name])
      $display("%s unknown in %0d samples", name, unknown[name]);
    if (unknown.size() != 0 || core_checks == 0 || fabric_checks == 0)
      $error("RESET FAIL %0d outputs unknown", unknown.size());
    else
      $display("RESET PASS 8 outputs known");
    $finish;
  end

endmodule
