// ----------------------------------------------------------------------------
// tmvp_top_link.sv : reset handshake of one crossing side
// ----------------------------------------------------------------------------

module tmvp_top_link (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic reset_clear,
  output logic up
);

  // A local reset raises request, which stops the far side. The far side
  // clears its end of the crossing and echoes the request as acknowledge.
  // This side then clears its own end and drops request once out of reset,
  // and the crossing is used again when both lines have fallen.
  //
  // The reset is held until the round trip has settled, so an acknowledge
  // that is still high from an earlier reset is always renewed in time.

  // ==========================================================================
  // Far side
  // ==========================================================================

  logic remote_request_seen;
  logic remote_acknowledge_seen;

  tmvp_sync2 #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({remote_request, remote_acknowledge}),
    .q     ({remote_request_seen, remote_acknowledge_seen})
  );

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  // Cleared one cycle before request falls
  logic cleared;

  always_ff @(posedge clk) begin
    request <= ~rst_n | (request & ~cleared);
    cleared <= request & remote_acknowledge_seen;
  end

  // Plain echo with no reset, so that it follows the far side's forced
  // request out of an unknown power-up state
  always_ff @(posedge clk) begin
    acknowledge <= remote_request_seen;
  end

  // ==========================================================================
  // Crossing state
  // ==========================================================================

  // Only the second term follows this side's own reset
  assign reset_clear = request & remote_acknowledge_seen;
  assign clear       = remote_request_seen | reset_clear;

  assign up = rst_n & ~request & ~acknowledge & ~remote_request_seen & ~remote_acknowledge_seen;

endmodule
