// ----------------------------------------------------------------------------
// fakeram_256x64.sv : simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------

// The kit's own model ORs new data into the old word on a write, so the
// project simulates with this one: one port, read before write, and read
// data undefined after a cycle with ce_in low.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'hx;
    end
  end

endmodule
