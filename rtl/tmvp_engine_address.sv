// ----------------------------------------------------------------------------
// tmvp_engine_address.sv : CTU address in 2 KB units, three stages
// ----------------------------------------------------------------------------

module tmvp_engine_address (
  input  logic        clk,
  input  logic        load,
  input  logic [5:0]  ctu_x,
  input  logic [5:0]  ctu_y,
  input  logic [6:0]  ctus_per_row,
  input  logic [20:0] base,
  output logic [20:0] address
);

  logic [5:0]  column;
  logic [5:0]  row;
  logic [12:0] row_offset;
  logic [20:0] column_address;

  // The position comes from far away, so it is registered before the product
  always_ff @(posedge clk) begin
    if (load) begin
      column <= ctu_x;
      row    <= ctu_y;
    end
  end

  // Row start beside base plus column, then their sum three cycles after load
  always_ff @(posedge clk) begin
    row_offset     <= row * ctus_per_row;
    column_address <= base + 21'(column);
    address        <= column_address + 21'(row_offset);
  end

endmodule
