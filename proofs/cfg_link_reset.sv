// ----------------------------------------------------------------------------
// cfg_link_reset.sv : crossing link request under legal port resets
// ----------------------------------------------------------------------------

// One side of a crossing's reset handshake behind its reset synchronizer.
// The far side's request and acknowledge are left free, and every register
// of the link starts unknown.
//
// The link's cleared flag ANDs request with the synchronized acknowledge.
// The request term counts only in a cycle that follows a low request and in
// which the reset is already released, and that takes a reset of one cycle
// at the synchronizer. The assertion shows that a port reset of the
// interface specification's minimum length (section 2.2) never gives one.

module cfg_link_reset #(
  parameter int MIN_LOW = 16
) (
  input logic clk,
  input logic rst_port_n,
  input logic remote_request,
  input logic remote_acknowledge
);

  logic rst_n;
  logic request;

  tmvp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_port_n),
    .rst_sync_n (rst_n)
  );

  tmvp_top_link u_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .remote_request     (remote_request),
    .remote_acknowledge (remote_acknowledge),
    .request            (request),
    .acknowledge        (),
    .clear              (),
    .reset_clear        (),
    .up                 ()
  );

  // ==========================================================================
  // Port reset
  // ==========================================================================

  logic [5:0] age = '0;
  logic [5:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (age != '1) begin
      age <= age + 6'd1;
    end
    if (rst_port_n) begin
      low_cycles <= '0;
    end else if (low_cycles != '1) begin
      low_cycles <= low_cycles + 6'd1;
    end
  end

  // Low from power-up, and low for the minimum length whenever it is low
  always_comb begin
    if (age < 6'(MIN_LOW)) begin
      assume (!rst_port_n);
    end
    if (rst_port_n && (low_cycles != '0)) begin
      assume (low_cycles >= 6'(MIN_LOW));
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  logic request_before;

  always_ff @(posedge clk) begin
    request_before <= request;
  end

  // The synchronizer follows the port from the third cycle on. Its power-up
  // contents may look like a short reset before that, but the power-up reset
  // then holds request high, and nothing of those cycles outlasts it.
  always_comb begin
    if (age >= 6'd3) begin
      assert (!(rst_n && request && !request_before));
    end
  end

  // The handshake ends after the power-up reset, and a second reset begins
  always_comb begin
    cover ((age > 6'(MIN_LOW) + 6'd2) && rst_n && !request && request_before);
    cover ((age > 6'(MIN_LOW) + 6'd4) && !rst_n && request && !request_before);
  end

endmodule
