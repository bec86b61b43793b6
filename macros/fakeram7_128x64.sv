// ----------------------------------------------------------------------------
// fakeram7_128x64.sv : simulation model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

// The kit ships this macro's Liberty and LEF with an empty stub, so this
// model follows the kit's 256x64 model: one port, read before write, and
// read data undefined after a cycle with ce_in low.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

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
