// ----------------------------------------------------------------------------
// tmvp_root_gate.sv : root clock gate of one bank
// ----------------------------------------------------------------------------

module tmvp_root_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lookup_request,
  input  logic refill_request,
  input  logic staging_request,
  output logic gated_clk
);

  // ==========================================================================
  // Reset stretch
  // ==========================================================================

  // The bank keeps its clock for eight cycles after the core reset ends, so
  // that the reset reaches every register behind the bank's input flops.
  logic [3:0] stretch_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretch_count <= 4'd8;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  // ==========================================================================
  // Enable register
  // ==========================================================================

  // Registered beside the gate, one cycle ahead of the edge it passes
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= (stretch_count != 4'd0) | lookup_request | refill_request | staging_request;
    end
  end

  tmvp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
