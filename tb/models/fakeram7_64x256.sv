// ============================================================================
// fakeram7_64x256.sv
// Behavioural 64x256 single-port SRAM with true writes
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // The read data is unknown after a write or with the enable low, so that
  // any use of it shows up. The design must never rely on the word that the
  // macro returns in a write cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 64; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
          rd_out <= 'x;
        end else begin
          rd_out <= mem[addr_in];
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
