// ----------------------------------------------------------------------------
// tmvp_reset_sync.sv : reset synchronizer, both edges
// ----------------------------------------------------------------------------

module tmvp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // Assertion is synchronized too, so that no register sees the port change
  // inside its setup window. The chain itself takes no reset.
  tmvp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

endmodule
