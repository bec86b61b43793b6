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
  logic [6:0]  row_length;
  logic [20:0] field_base;
  logic [12:0] row_offset;
  logic [20:0] column_address;

  // The position comes from far away, so it is registered before the
  // product. Base and row length are held from the load too, so that a
  // picture start during a transfer leaves its bursts in the old field.
  always_ff @(posedge clk) begin
    if (load) begin
      column     <= ctu_x;
      row        <= ctu_y;
      row_length <= ctus_per_row;
      field_base <= base;
    end
  end

  // Row start beside base plus column, then their sum three cycles after load
  always_ff @(posedge clk) begin
    row_offset     <= row * row_length;
    column_address <= field_base + 21'(column);
    address        <= column_address + 21'(row_offset);
  end

endmodule
