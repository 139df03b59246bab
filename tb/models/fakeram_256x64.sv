// ============================================================================
// fakeram_256x64.sv
// Behavioural 256x64 single-port SRAM with true writes
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // The read data is unknown after a write or with the enable low, so that
  // any use of it shows up. The design must never rely on the word that the
  // macro returns in a write cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++)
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
